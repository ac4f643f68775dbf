source $::env(SCRIPTS_DIR)/util.tcl

proc step {name script} {
    set start [clock milliseconds]
    uplevel 1 $script
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    lappend ::eco_steps [format "%-22s %8.1f s" $name $seconds]
    puts [format "eco: %s took %.1f s" $name $seconds]
}

# pins over a limit at one corner, pads aside: their pad pins face the board
proc violators {kind corner} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -scenes $corner -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {^((\S+)/\S+)\s.*VIOLATED} $line -> pin instance]} {
            continue
        }
        set inst [[ord::get_db_block] findInst $instance]
        if {$inst ne "NULL" && [[$inst getMaster] isPad]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

proc failing_endpoints {side corner} {
    llength [sta::find_timing_paths -path_delay $side -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
}

proc figures {label} {
    foreach corner $::env(CORNERS) {
        set line [format "%-8s %-5s setup %7.3f ns (%d endpoints)  hold %7.3f ns (%d endpoints)  slew %d  cap %d  fanout %d" \
            $label $corner \
            [worst_slack -corner $corner -max] [failing_endpoints max $corner] \
            [worst_slack -corner $corner -min] [failing_endpoints min $corner] \
            [llength [violators max_slew $corner]] [llength [violators max_capacitance $corner]] \
            [llength [violators max_fanout $corner]]]
        lappend ::eco_figures $line
        puts "eco: $line"
    }
}

proc cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lsort $pins
}

proc routing_violations {report} {
    if {![file exists $report]} {
        error "eco: no routing report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

set block_file $::env(ECO_ODB)
set parasitics $::env(ECO_PARASITICS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# design, libraries and constraints
step load {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $block_file
    read_sdc $::env(HORSEFLY_CONSTRAINTS)/func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_propagated_clock [all_clocks]
    set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set ::eco_resized {}

# An extraction rewrites every wire in an order that the router misreads (DRT-1010, and 300,000
# violations on a second ECO round), so the database must be one written before extraction.
set ordered 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net isWireOrdered]} {
        incr ordered
    }
}
if {$ordered > 0} {
    error "eco: $ordered nets of $block_file have wires ordered by an extraction"
}

# Changed nets are estimated with Metal4's resistance and capacitance (0.63 ohm/um, 0.166 fF/um).
# Run 05's sign-off extraction gives 0.79 ohm/um and 0.165 fF/um on its nets over 500 um, where
# the platform's average wire has 2.07 ohm/um. With that, a long net estimated after a change
# looked slow enough for hold: scan_in[7] kept its 0.33 ns miss after repair.
set_wire_rc -signal -layer Metal4

# The functional constraints hold the board inputs 2 ns past the clock pin's edge. The tester
# in shift mode gives them none, so hold is repaired against 0 ns there.
set_input_delay -clock port_clk -min 0.0 [get_ports {rx_data[*] rx_valid rx_frame sb_ready}]

# sign-off parasitics
step read_spef {
    foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        read_spef -corner $corner $parasitics/$name.spef
    }
}
step figures_before {
    figures before
}

step remove_fillers {
    remove_fillers
}
set before [cells $block]
set wired {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wired [$net getName] [net_pins $net]
    }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# clock loads: the input pins as {x y name} and the number of antenna diodes among them
proc clock_loads {net} {
    set loads {}
    set diodes 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr diodes
        } else {
            lassign [$iterm getAvgXY] -> x y
            lappend loads [list $x $y [$iterm getName]]
        }
    }
    return [list $loads $diodes]
}

# dummy clock loads over the fanout limit
# The sign-off counts antenna diodes as fanout (run 17: clkbuf_leaf_4_core_clk_core drove two
# flops, two macro pins, the dummy load clkload4 and four diodes). The tree's dummy loads
# (clkload*) on such a net are removed until it is within 8. This comes ahead of the estimate,
# since the resizer's parasitics go out of step with a cell removed behind its back (EST-0104).
step clock_dummies {
    set unloaded 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        lassign [clock_loads $net] loads diodes
        set count [expr {[llength $loads] + $diodes}]
        foreach load $loads {
            set inst [[$block findITerm [lindex $load 2]] getInst]
            if {$count > 8 && [string match clkload* [$inst getName]]} {
                puts "eco: [$inst getName] removed from [$net getName]"
                odb::dbInst_destroy $inst
                incr count -1
                incr unloaded
            }
        }
    }
    puts "eco: $unloaded dummy clock loads removed"
}

# The resizer keeps its own parasitics source, which read_spef leaves unset: without one it
# would size changed nets by wire load. Placement estimates give it that source, and the
# sign-off parasitics are then read again over them for every unchanged net. Estimates from
# the global routes fail here (RSZ-0074), because the routes rebuilt from the guides of a
# routed database do not reach every pin.
step estimate {
    estimate_parasitics -placement
    foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        read_spef -corner $corner $parasitics/$name.spef
    }
}

# clock buffers over the fanout limit of 8
# Each such net is split into groups of neighbouring loads, each behind a new buffer of the
# tree's own size. The antenna diodes stay on the net and count against the limit.
step clock_fanout {
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        lassign [clock_loads $net] loads diodes
        if {[llength $loads] + $diodes <= 8} {
            continue
        }
        set xs [lmap load $loads { lindex $load 0 }]
        set ys [lmap load $loads { lindex $load 1 }]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set loads [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
        set groups [expr {([llength $loads] + 7) / 8}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set x 0
            set y 0
            foreach member $members {
                incr x [lindex $member 0]
                incr y [lindex $member 1]
            }
            set scale [expr {double([llength $members] * [$block getDbUnitsPerMicron])}]
            insert_buffer -buffer_cell $master -load_pins [get_pins [lmap member $members { lindex $member 2 }]] \
                -location [list [expr {$x / $scale}] [expr {$y / $scale}]] \
                -buffer_name eco_clksplit -net_name eco_clksplit_net
        }
        puts "eco: [$net getName] drove [llength $loads] loads, now $groups buffers"
        incr split
    }
    puts "eco: $split clock nets split"
}

# register clock pins far from their tree buffer
# The tree builder hung a few registers on a buffer 370 um away (run 09: word_a[48] of the
# tracker, 193 ps of clock slew at typical against 150), and a lockup latch on a branch net
# 725 um away (run 13: scan_lockup_7, 165 ps). Each such pin gets a buffer of the tree's
# size beside it.
step clock_leaves {
    set dbu [$block getDbUnitsPerMicron]
    set far 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        lassign [$driver getAvgXY] -> x0 y0
        set master [[[$driver getInst] getMaster] getName]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ni {CLK GATE_N}} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[[$inst getMaster] getType] ne "CORE" || !([string match "sg13g2_*df*" $cell] || [string match "sg13g2_dll*" $cell])} {
                continue
            }
            lassign [$iterm getAvgXY] -> x y
            if {abs($x - $x0) + abs($y - $y0) > 200 * $dbu} {
                insert_buffer -buffer_cell $master -load_pins [get_pins [$iterm getName]] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 4}]] \
                    -buffer_name eco_clkleaf -net_name eco_clkleaf_net
                puts "eco: [$iterm getName] was [expr {(abs($x - $x0) + abs($y - $y0)) / $dbu}] um from [[$driver getInst] getName]"
                incr far
            }
        }
    }
    puts "eco: $far clock pins given a buffer beside them"
}

step repair_design {
    repair_design -slew_margin 10 -cap_margin 10
}

# weak buffers of the asynchronous reset tree
# In the test modes rst_n drives every register's reset through the bypass, bounded by one
# core_clk period, and run 09 missed recovery there by 0.23 ns behind three sg13g2_buf_1 with
# 1.4 to 1.8 ns output slew. The functional SDC times only the synchronized reset, which
# meets the period, so the resizer leaves them. Every buffer of the tree, found back from the
# reset pins, is made sg13g2_buf_8.
step reset_tree {
    set tree {}
    set frontier {}
    foreach inst [$block getInsts] {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
            continue
        }
        dict set frontier [[$reset getNet] getName] 1
    }
    set upsized 0
    while {[dict size $frontier] > 0} {
        set next {}
        foreach name [dict keys $frontier] {
            set net [$block findNet $name]
            set output [$net getFirstOutput]
            if {$output eq "NULL"} {
                continue
            }
            set driver [$output getInst]
            set master [[$driver getMaster] getName]
            if {![string match "sg13g2_buf_*" $master] || [dict exists $tree [$driver getName]]} {
                continue
            }
            dict set tree [$driver getName] 1
            if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
                replace_cell [$driver getName] sg13g2_buf_8
                incr upsized
            }
            dict set next [[[$driver findITerm A] getNet] getName] 1
        }
        set frontier $next
    }
    puts "eco: [dict size $tree] buffers in the reset tree, $upsized made sg13g2_buf_8"
}

# nets still over a limit
# repair_design buffers by its own Steiner estimate, which misses the detours around the macro
# strips (_20071_: 0.11 pF estimated, 0.27 pF routed), so it leaves such nets as they were. A
# net still over a slew or capacitance limit by the sign-off parasitics gets a strong buffer
# beside its driver.
step drivers {
    set nets {}
    foreach corner $::env(CORNERS) {
        foreach kind {max_slew max_capacitance} {
            foreach name [violators $kind $corner] {
                dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
            }
        }
    }
    foreach net [dict keys $nets] {
        set driver [sta::sta_to_db_pin [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]]
        lassign [$driver getAvgXY] -> x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_drive -net_name eco_drive_net
        puts "eco: $net buffered at its driver [$driver getName]"
    }
}

step repair_setup {
    repair_timing -setup -setup_margin 0.0 -repair_tns 100
}

# The margin covers the estimates of changed nets, which read hold 0.11 ns better than sign-off
# did after run 05's first ECO (scan_in[2] at the fast corner).
step repair_hold {
    repair_timing -hold -hold_margin 0.1 -repair_tns 100
}

step figures_repaired {
    figures repaired
}

# placement of new and resized cells
# Every other cell is locked while the placer runs, so that only the changed ones move.
set after [cells $block]
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex [dict get $after $name] 0]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        dict set changed $name 1
    }
}
step detailed_placement {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved, and of the clock trunks
# The router reroutes parts of the trunks' wide wires around new cells and left three of them
# open in run 05's ECO (core_clk_core, port_clk_core, clknet_0_port_clk_core), so every net
# with a non-default rule is routed whole again.
set moved [cells $block]
dict for {name place} $moved {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
        dict set changed $name 1
    }
}
set added 0
set resized 0
set removed 0
set masters {}
dict for {name place} $moved {
    if {![dict exists $before $name]} {
        incr added
        dict incr masters [lindex $place 0]
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $place 0]} {
        incr resized
        lappend ::eco_resized "$name [lindex [dict get $before $name] 0] -> [lindex $place 0]"
    }
}
dict for {name place} $before {
    if {![dict exists $moved $name]} {
        incr removed
    }
}
set rewired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set pins [net_pins $net]
    set touched [expr {![dict exists $wired [$net getName]] || [dict get $wired [$net getName]] ne $pins
                       || [$net getNonDefaultRule] ne "NULL"}]
    foreach pin $pins {
        if {[dict exists $changed [file dirname $pin]]} {
            set touched 1
        }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "eco: $added cells added, $resized resized, $removed removed, $rewired nets to route again"

step global_route {
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
}

set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
step detailed_route {
    detailed_route {*}$route_args
}

# Antenna repair is repeated until the check passes, because the nets rerouted around new
# diodes can break the rule again. Its own result is no guide: it asked for another route
# after finding no violation.
step antennas {
    set antennas [check_antennas -report_file $reports/eco_antennas.log]
    for {set round 0} {$round < 3 && $antennas > 0} {incr round} {
        repair_antennas
        detailed_route {*}$route_args
        set antennas [check_antennas -report_file $reports/eco_antennas.log]
    }
}
set violations [routing_violations $reports/eco_route_drc.rpt]
puts "eco: $violations routing violations"
if {$violations > 0} {
    error "eco: $violations routing violations remain, see $reports/eco_route_drc.rpt"
}

# fill without decap cells
step fill {
    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    check_placement
    global_connect
}

write_db $results/6_1_fill.odb
file copy -force $::env(ECO_SDC) $results/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $results/6_final.sdc

# opens
# The router reports no open, so the routed design is extracted: a driver whose extracted net
# misses one of its pins is an open. This comes after the database is written, because the
# extraction reorders the wires.
step extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/eco_extracted.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(OBJECTS_DIR)/eco_extracted.spef
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> opens]} {
    error "eco: no annotation report"
}
puts "eco: $opens drivers with an open net"
if {$opens > 0} {
    puts [string range $annotation [string first "partially" $annotation] end]
    file delete $results/6_1_fill.odb
    error "eco: $opens drivers with an open net"
}

set report [open $reports/eco.rpt w]
puts $report [join $::eco_figures \n]
puts $report ""
puts $report "$added cells added, $resized resized, $removed removed, $rewired nets routed again"
puts $report "$violations routing violations, $antennas antenna violations, $opens open nets"
dict for {master count} $masters {
    puts $report [format "  added %-22s %5d" $master $count]
}
foreach line $::eco_resized {
    puts $report "  resized $line"
}
puts $report ""
puts $report [join $::eco_steps \n]
close $report
