# macro pin drivers first, so that the chains are cut on their final places
source [file join [file dirname [info script]] macro_pin_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set domain_pads {u_pad_core_clk core_clk u_pad_port_clk port_clk u_pad_spi_sck spi_sck}

# clock domain of a clock pin, traced back through clock gates and buffers to its pad
proc clock_domain {iterm domain_pads {depth 0}} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 16} {
        return ""
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[dict exists $domain_pads [$inst getName]]} {
            return [dict get $domain_pads [$inst getName]]
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[[$input getMTerm] getName] ni {CLK A}} continue
            set domain [clock_domain $input $domain_pads [expr {$depth + 1}]]
            if {$domain ne ""} {
                return $domain
            }
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a unit is one flop, or a synchronizer's first stage followed by its second;
# units are never split, so no chain ends on a first stage whatever the cut
proc units_size {units} {
    set size 0
    foreach unit $units {
        incr size [llength $unit]
    }
    return $size
}

# serpentine over rows of about 40 um, starting at the given side
proc serpentine {units from_east} {
    set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach unit $units {
        lassign [center [lindex $unit end]] x y
        set row [expr {$y / $band}]
        set forward [expr {($row % 2 == 0) != $from_east}]
        lappend keyed [list $row [expr {$forward ? $x : -$x}] $unit]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# units sorted by height, then cut into consecutive bands of the given sizes
# and one more band of what is left
proc cut_bands {units sizes} {
    set keyed {}
    foreach unit $units {
        lassign [center [lindex $unit end]] x y
        lappend keyed [list $y $x $unit]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend sorted [lindex $item 2]
    }
    set bands {}
    set index 0
    foreach size $sizes {
        set band {}
        while {$index < [llength $sorted] && [units_size $band] < $size} {
            lappend band [lindex $sorted $index]
            incr index
        }
        lappend bands $band
    }
    lappend bands [lrange $sorted $index end]
    return $bands
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pad_center {name} {
    return [center [[ord::get_db_block] findInst $name]]
}

# scan flops by clock domain
set flops {core_clk {} port_clk {} spi_sck {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set domain [clock_domain [$inst findITerm CLK] $domain_pads]
    if {$domain eq ""} {
        utl::error FLW 721 "[$inst getName] is clocked from no clock pad"
    }
    dict lappend flops $domain $inst
}
set total 0
dict for {domain members} $flops {
    incr total [llength $members]
}

# a synchronizer's first stage travels with its second stage, which synthesis
# names stage2 or after the cell's output q
set units {}
dict for {domain members} $flops {
    set second_stage {}
    foreach inst $members {
        if {[regexp {^(.*)\.(?:stage2|q)(\$.*)?$} [$inst getName] -> prefix]} {
            dict set second_stage $prefix $inst
        }
    }
    set first_stage {}
    foreach inst $members {
        if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix] && [dict exists $second_stage $prefix]} {
            dict set first_stage $prefix $inst
        }
    }
    set domain_units {}
    foreach inst $members {
        if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix] && [dict exists $first_stage $prefix]} continue
        if {[regexp {^(.*)\.(?:stage2|q)(\$.*)?$} [$inst getName] -> prefix] && [dict exists $first_stage $prefix]} {
            lappend domain_units [list [dict get $first_stage $prefix] $inst]
        } else {
            lappend domain_units [list $inst]
        }
    }
    dict set units $domain $domain_units
}

# chain lengths: ceil(N / 8) each, at most 1% more
set length [expr {($total + 7) / 8}]
set bound [expr {$length + $length / 100}]

# chain 6 takes the lowest port_clk flops, chain 7 the rest of them, followed by
# the lowest core_clk band; the other core_clk flops fill chains 0 to 5 in bands
# by height, and the spi_sck flops join the band that they sit in
lassign [cut_bands [dict get $units port_clk] [list $length]] port_low port_high
set core_size [expr {$length - [units_size $port_high]}]
lassign [cut_bands [dict get $units core_clk] [list $core_size]] core_low core_rest

set spi_units [dict get $units spi_sck]
set spi_heights {}
foreach unit $spi_units {
    lappend spi_heights [lindex [center [lindex $unit end]] 1]
}
set spi_height [lindex [lsort -integer $spi_heights] [expr {[llength $spi_heights] / 2}]]
set rest_size [expr {[units_size $core_rest] + [units_size $spi_units]}]
set spi_chain -1
for {set chain 0} {$chain < 6 && $spi_chain < 0} {incr chain} {
    set sizes {}
    for {set band 0} {$band < 6} {incr band} {
        set size [expr {($band + 1) * $rest_size / 6 - $band * $rest_size / 6}]
        lappend sizes [expr {$band == $chain ? $size - [units_size $spi_units] : $size}]
    }
    set bands [cut_bands $core_rest [lrange $sizes 0 end-1]]
    set lowest [lindex [center [lindex [lindex $bands $chain] 0 end]] 1]
    set highest [lindex [center [lindex [lindex $bands $chain] end end]] 1]
    if {$spi_height <= $highest || $chain == 5} {
        set spi_chain $chain
    }
}

set segments {}
for {set chain 0} {$chain < 6} {incr chain} {
    if {$chain == $spi_chain} {
        dict set segments $chain [list spi_sck $spi_units core_clk [lindex $bands $chain]]
    } else {
        dict set segments $chain [list core_clk [lindex $bands $chain]]
    }
}
dict set segments 6 [list port_clk $port_low]
dict set segments 7 [list port_clk $port_high core_clk $core_low]

# each segment runs as a serpentine from the chain's pad side; the first runs
# the way that starts nearer scan_in, the second the way that starts nearer
# the end of the first
set chains {}
set wire_total 0
dict for {chain parts} $segments {
    set from_east [expr {$chain < 4}]
    set previous [pad_center u_pad_scan_in_$chain]
    set ordered {}
    set domains {}
    foreach {domain part} $parts {
        set forward [serpentine $part $from_east]
        set backward [lreverse $forward]
        if {[manhattan $previous [center [lindex $forward 0 0]]] <= [manhattan $previous [center [lindex $backward 0 0]]]} {
            set part_order $forward
        } else {
            set part_order $backward
        }
        set members {}
        foreach unit $part_order {
            lappend members {*}$unit
        }
        lappend ordered [list $domain $members]
        lappend domains $domain
        set previous [center [lindex $members end]]
    }
    dict set chains $chain $ordered

    set count 0
    set wire 0
    set previous [pad_center u_pad_scan_in_$chain]
    foreach segment $ordered {
        foreach inst [lindex $segment 1] {
            incr count
            set here [center $inst]
            set wire [expr {$wire + [manhattan $previous $here]}]
            set previous $here
        }
    }
    set wire [expr {$wire + [manhattan $previous [pad_center u_pad_scan_out_$chain]]}]
    set wire_total [expr {$wire_total + $wire}]
    if {$count > $bound} {
        utl::error FLW 724 "scan chain $chain holds $count flops, above the bound of $bound"
    }
    utl::info FLW 723 [format "scan chain %d: %d flops (%s), %.0f um" $chain $count [join $domains ", "] \
        [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
}
utl::info FLW 725 [format "scan chains: %d flops, bound %d, %.0f um from pad to pad" $total $bound \
    [expr {double($wire_total) / [$block getDbUnitsPerMicron]}]]

# the scan pins are timed against the clocks that the constraints give each
# chain's ends, so the stitched chains must agree with them
set sdc [open $::env(HORSEFLY_CONSTRAINTS)/ports.sdc]
set text [read $sdc]
close $sdc
if {![regexp {set scan_chain_clocks \{([^\}]*)\}} $text -> chain_clocks]} {
    utl::error FLW 727 "ports.sdc gives no scan_chain_clocks"
}
foreach {chain first last} $chain_clocks {
    set ordered [dict get $chains $chain]
    if {[lindex $ordered 0 0] ne $first || [lindex $ordered end 0] ne $last} {
        utl::error FLW 728 "scan chain $chain runs from [lindex $ordered 0 0] to [lindex $ordered end 0],\
            ports.sdc times it from $first to $last"
    }
}

# stitch; a domain boundary goes through a lockup latch that is open while the
# launching clock is low, so the next domain's flop sees new data half a shift
# period after the launching edge, whatever the skew between the clock pads
set scan_en_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set and_master [$db findMaster sg13g2_and2_1]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
dict for {chain ordered} $chains {
    set pad_output [[$block findInst u_pad_scan_in_$chain] findITerm p2c]
    set previous [$pad_output getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_core_$chain"]
        $pad_output connect $previous
    }
    set last ""
    foreach segment $ordered {
        if {$last ne ""} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            set tie [odb::dbInst_create $block $tie_master "scan_lockup_${chain}_tie"]
            set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_reset_b"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
            lassign [center $last] x y
            foreach inst [list $latch $tie] {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
            utl::info FLW 726 "scan chain $chain: [$latch getName] after [$last getName]"
        }
        foreach inst [lindex $segment 1] {
            set scan_data [$inst findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} {
                $scan_data disconnect
            }
            $scan_data connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
                $output connect $previous
            }
            set last $inst
        }
    }

    # scan_out is gated by scan_en, so that it rests low outside shift
    set pad_input [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
    if {[$pad_input getNet] ne "NULL"} {
        $pad_input disconnect
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_en_net
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gated
    $pad_input connect $gated
    lassign [center $last] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

# remove tie cells left without loads
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
    }
}
global_connect
