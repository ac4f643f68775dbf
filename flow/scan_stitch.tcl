# chains 0 to 5 take the core_clk flops, 6 the port_clk flops and 7 the spi_sck flops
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

# serpentine over bands of about 40 um, starting at the side of the chain's pads
proc serpentine {insts from_east} {
    set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set row [expr {$y / $band}]
        set forward [expr {($row % 2 == 0) != $from_east}]
        lappend keyed [list $row [expr {$forward ? $x : -$x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set flops {core_clk {} port_clk {} spi_sck {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set domain [clock_domain [$inst findITerm CLK] $domain_pads]
    if {$domain eq ""} {
        utl::error FLW 721 "[$inst getName] is clocked from no clock pad"
    }
    dict lappend flops $domain $inst
}

# core_clk flops split by height into six chains of equal length
set core_flops {}
foreach inst [dict get $flops core_clk] {
    lassign [center $inst] x y
    lappend core_flops [list $y $x $inst]
}
set core_flops [lsort -integer -index 0 [lsort -integer -index 1 $core_flops]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 6} {incr chain} {
    set first [expr {$chain * $count / 6}]
    set last [expr {($chain + 1) * $count / 6 - 1}]
    set members {}
    foreach item [lrange $core_flops $first $last] {
        lappend members [lindex $item 2]
    }
    # pads of chains 0 to 3 are on the east side, the rest on the west
    dict set chains $chain [serpentine $members [expr {$chain < 4}]]
}
dict set chains 6 [serpentine [dict get $flops port_clk] 0]
dict set chains 7 [serpentine [dict get $flops spi_sck] 0]

# a synchronizer's first stage joins the chain of its second stage, which
# the split by height can put in another chain. Synthesis names the second
# stage after the cell's output q where it keeps that wire.
set second_chain {}
dict for {chain members} $chains {
    foreach inst $members {
        if {[regexp {^(.*)\.(?:stage2|q)(\$.*)?$} [$inst getName] -> prefix]} {
            dict set second_chain $prefix $chain
        }
    }
}
set moved {}
dict for {chain members} $chains {
    foreach inst $members {
        if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix] && [dict exists $second_chain $prefix]
            && [dict get $second_chain $prefix] != $chain} {
            lappend moved [list $inst $chain [dict get $second_chain $prefix]]
        }
    }
}
foreach move $moved {
    lassign $move inst from to
    dict set chains $from [lsearch -all -inline -not -exact [dict get $chains $from] $inst]
    dict lappend chains $to $inst
    puts "scan: [$inst getName] moved from chain $from to chain $to, beside its second stage"
}

# a synchronizer's first stage goes just ahead of its second stage, so that
# it feeds nothing but that stage and never ends a chain
dict for {chain members} $chains {
    set second_stage {}
    foreach inst $members {
        if {[regexp {^(.*)\.(?:stage2|q)(\$.*)?$} [$inst getName] -> prefix]} {
            dict set second_stage $prefix $inst
        }
    }
    set first_stage {}
    set ordered {}
    foreach inst $members {
        if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix] && [dict exists $second_stage $prefix]} {
            dict set first_stage $prefix $inst
        } else {
            lappend ordered $inst
        }
    }
    set members {}
    foreach inst $ordered {
        if {[regexp {^(.*)\.(?:stage2|q)(\$.*)?$} [$inst getName] -> prefix] && [dict exists $first_stage $prefix]} {
            lappend members [dict get $first_stage $prefix]
        }
        lappend members $inst
    }
    dict set chains $chain $members
}

# stitch; scan_out is gated by scan_en, so that it rests low outside shift
set scan_en_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set and_master [$db findMaster sg13g2_and2_1]
dict for {chain members} $chains {
    if {![llength $members]} {
        utl::error FLW 722 "scan chain $chain has no flops"
    }
    set pad_output [[$block findInst u_pad_scan_in_$chain] findITerm p2c]
    set previous [$pad_output getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_core_$chain"]
        $pad_output connect $previous
    }
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[llength $members]_[$inst getId]"]
            $output connect $previous
        }
    }

    set pad_input [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
    set old_net [$pad_input getNet]
    if {$old_net ne "NULL"} {
        $pad_input disconnect
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_en_net
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gated
    $pad_input connect $gated
    lassign [center [lindex $members end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::info FLW 723 "scan chain $chain: [llength $members] flops"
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
