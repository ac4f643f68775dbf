read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set pad_layer [$tech findLayer TopMetal2]
set output $::env(VIEW_OUT)/$design.lef

# bond pads by net
set bond_pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "COVER"} continue
    set iterms [$inst getITerms]
    if {[llength $iterms] != 1 || [set net [[lindex $iterms 0] getNet]] eq "NULL"} {
        error "bond pad [$inst getName] ([$master getName]) is on no net"
    }
    set on_layer 0
    foreach mpin [[[lindex $iterms 0] getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] { if {[$shape getTechLayer] eq $pad_layer} { set on_layer 1 } }
    }
    if {!$on_layer} { error "bond pad [$inst getName] has no TopMetal2 shape" }
    set box [[lindex $iterms 0] getBBox]
    dict lappend bond_pads [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# where the flow left each port's pins
set off_pads 0
foreach bterm [$block getBTerms] {
    set net [[$bterm getNet] getName]
    if {![dict exists $bond_pads $net]} { error "port [$bterm getName] has no bond pad" }
    set pads [dict get $bond_pads $net]
    set on 0
    set off 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box getTechLayer] eq $pad_layer && $rect in $pads} { incr on } else { incr off }
        }
    }
    if {$off > 0 || $on != [llength $pads]} {
        puts "[$bterm getName]: [llength $pads] bond pads, $on pin shapes on them and $off elsewhere"
    }
    incr off_pads $off
}
puts "$off_pads pin shapes of the database lie off the bond pads"

# one pin shape per bond pad, in this session only; write_abstract_lef takes
# every shape of a port's pins, and the supply ports also hold the core ring
# and the TopMetal1 and TopMetal2 straps
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    foreach rect [dict get $bond_pads [[$bterm getNet] getName]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $pad_layer {*}$rect
        $bpin setPlacementStatus FIRM
    }
    if {[$bterm getSigType] in {POWER GROUND}} { $bterm setIoType INOUT }
}

set raw $::env(VIEW_WORK)/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw

# obstructions over the whole die on every routing layer, with the bond pads
# left open on TopMetal2; the seal ring and fill are in the GDS only, so the
# database's shapes would understate them
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }
set pad_rects [concat {*}[dict values $bond_pads]]
set rows [lsort -integer -unique [concat [$die yMin] [$die yMax] {*}[lmap rect $pad_rects { list [lindex $rect 1] [lindex $rect 3] }]]]
set open {}
for {set row 0} {$row < [llength $rows] - 1} {incr row} {
    set low [lindex $rows $row]
    set high [lindex $rows $row+1]
    set cuts {}
    foreach rect $pad_rects {
        if {[lindex $rect 1] <= $low && [lindex $rect 3] >= $high} { lappend cuts [list [lindex $rect 0] [lindex $rect 2]] }
    }
    set left [$die xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        if {[lindex $cut 0] > $left} { lappend open [list $left $low [lindex $cut 0] $high] }
        set left [lindex $cut 1]
    }
    if {$left < [$die xMax]} { lappend open [list $left $low [$die xMax] $high] }
}

set obstruction "  OBS\n"
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    append obstruction "    LAYER [$layer getName] ;\n"
    set rects [expr {$layer eq $pad_layer ? $open : [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]}]
    foreach rect $rects { append obstruction "      RECT [join [lmap value $rect { microns $value }]] ;\n" }
}
append obstruction "  END\nEND $design\n\nEND LIBRARY\n"

set file [open $raw]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
if {$start < 0} { error "no OBS in $raw" }
set file [open $output w]
puts -nonewline $file "[string range $text 0 $start]$obstruction"
close $file

# read back
read_lef -library $output
set macro [[ord::get_db] findMaster $design]
set ports 0
foreach mterm [$macro getMTerms] {
    foreach mpin [$mterm getMPins] {
        incr ports
        foreach shape [$mpin getGeometry] {
            set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape getTechLayer] ne $pad_layer || $rect ni $pad_rects} { error "pin [$mterm getName] of $output is off its bond pads" }
        }
    }
}
if {$ports != [llength $pad_rects] || [llength [$macro getMTerms]] != [llength [$block getBTerms]]} {
    error "$output has [llength [$macro getMTerms]] pins with $ports shapes, the database [llength [$block getBTerms]] ports on [llength $pad_rects] bond pads"
}
puts "abstract: [llength [$macro getMTerms]] pins on $ports bond pads, [llength [$macro getObstructions]] obstructions, [microns [$macro getWidth]] x [microns [$macro getHeight]] um"
