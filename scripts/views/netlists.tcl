read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(VIEW_OUT)
file mkdir $out $::env(VIEW_WORK)

# verilog without the physical-only cells, as the flow's 6_final.v
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach type $physical_types {
            if {[string match $type [$master getType]]} { lappend physical [$master getName] }
        }
    }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${design}_pg.v

# cdl, every instance: the kit's subcircuits in place
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set masters [list $kit/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $kit/sg13g2_io/cdl/sg13g2_io.cdl]
set used {}
foreach inst [$block getInsts] { dict set used [[$inst getMaster] getName] [$inst getMaster] }
foreach name [dict keys $used] {
    if {[string match RM_IHPSG13_* $name]} { lappend masters $kit/sg13g2_sram/cdl/$name.cdl }
}
set defined {}
foreach file $masters {
    set channel [open $file]
    foreach {line name} [regexp -all -inline -line -nocase {^\.subckt\s+(\S+)} [read $channel]] { dict set defined $name 1 }
    close $channel
}

# no kit netlist holds the platform's bond pad (bondpad_70x70), and write_cdl
# stops at the first instance whose master it cannot find, leaving the file
# cut short; the bond pads get an empty subcircuit with the pin of their LEF
set stubs ""
set stubbed {}
dict for {name master} $used {
    if {[dict exists $defined $name]} continue
    if {[$master getType] ne "COVER"} { error "no subcircuit for $name in [join $masters {, }]" }
    lappend stubbed $name
    append stubs "\n.SUBCKT $name [join [lmap mterm [$master getMTerms] { $mterm getName }]]\n.ENDS $name\n"
}
set stub_file $::env(VIEW_WORK)/covers.cdl
set channel [open $stub_file w]
puts -nonewline $channel $stubs
close $channel

# fill cells are left out without -include_fillers; the SRAM netlists' inner
# subcircuits name no master of the database (ODB-0284)
suppress_message ODB 284
write_cdl -include_fillers -masters [concat $masters $stub_file] $out/$design.cdl
set channel [open $out/$design.cdl a]
puts -nonewline $channel $stubs
close $channel
puts "netlists: [llength [$block getInsts]] instances, empty subcircuits for [join $stubbed {, }]"
