set out $::env(REPORT_OUT)
file mkdir $out

# one corner: kit, I/O and SRAM Liberty, the database and the mode's SDC
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)
foreach sdc $::env(REPORT_SDC) {
    source $sdc
}

# timed as the sign-off times the routed design
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the SPEF is read after the SDC so that the port loads reach the reduced nets
read_spef $::env(REPORT_SPEF)

# clock tree dummy loads drive nothing and the nets between pad cell and bond
# pad have no wire, so the SPEF holds neither. Any other unannotated driver
# stops the run.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set block [ord::get_db_block]
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    if {[regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
        set inst [$block findInst $instance]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    } else {
        set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
        error "the database has no pin $name of the annotation report"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        continue
    }
    set terms [concat [$net getITerms] [$net getBTerms]]
    set inside [lmap iterm [$net getITerms] {
        if {[regexp {^(PAD|COVER)} [[[$iterm getInst] getMaster] getType]]} continue
        set iterm
    }]
    if {[llength $terms] < 2 || ([$net getWire] eq "NULL" && ![llength $inside])} {
        continue
    }
    lappend unannotated $name
}
if {[llength $unannotated]} {
    error "[llength $unannotated] drivers of routed nets have no parasitics: [lrange $unannotated 0 9]"
}
puts "parasitics: [regexp -all -line {^\s+\S+\s*$} $annotation] drivers unannotated, each on a pad net or a dummy load"

set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $out/effective.sdc

proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

proc worst_of {ends} {
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# worst paths per path group, and the figures of the whole mode
set figures {}
foreach {side word} {max setup min hold} {
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 > $out/$word.rpt
    # path ends do not outlive the next search, so their names are taken at once
    set worst [worst_of [find_timing_paths -path_delay $side -group_path_count 1]]
    set ends [list [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
    lappend figures [list $word [ns [sta::worst_slack_cmd $side]] [ns [sta::total_negative_slack_cmd $side]] \
        [sta::endpoint_violation_count $side] {*}$ends]
}

# worst path of each board-facing port group, both checks
set board {rx_* sb_* spi_* scan_*}
file delete $out/ports.rpt
foreach pattern $board {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
        report_checks -from $inputs -path_delay min_max -format full_clock_expanded -digits 4 >> $out/ports.rpt
    }
    if {[llength $outputs]} {
        report_checks -to $outputs -path_delay min_max -format full_clock_expanded -digits 4 >> $out/ports.rpt
    }
}

# each signal port at the pad, clocks left out
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set ports [open $out/ports.tsv w]
puts $ports [join {port direction check slack clock other_end} \t]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} {
        continue
    }
    foreach {side word} {max setup min hold} {
        if {$direction eq "input"} {
            set worst [worst_of [find_timing_paths -from $port -path_delay $side -group_path_count 1]]
        } else {
            set worst [worst_of [find_timing_paths -to $port -path_delay $side -group_path_count 1]]
        }
        if {$worst eq ""} {
            puts $ports [join [list $name $direction $word - - -] \t]
            continue
        }
        if {$direction eq "input"} {
            set other [get_full_name [$worst pin]]
        } else {
            set other [get_full_name [get_property $worst startpoint]]
        }
        set clock [get_full_name [$worst target_clk]]
        puts $ports [join [list $name $direction $word [ns [$worst slack]] $clock $other] \t]
    }
}
close $ports

# written last, as the mark of a whole run
set summary [open $out/slack.tsv w]
puts $summary [join {check wns tns failing startpoint endpoint} \t]
foreach line $figures {
    puts $summary [join $line \t]
}
close $summary
