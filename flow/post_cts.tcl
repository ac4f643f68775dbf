# clock buffers over the cells' fanout limit of 8
# The tree builder can hang more clusters than that on a root (clkbuf_0_spi_sck_core drove 16
# in run 05), so their loads are split over new buffers, in groups of neighbours.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads [lsort -real -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name "clksplit_${split}_$group"
        set buffer [odb::dbInst_create $block $clock_buffer $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        $branch setSigType CLOCK
        set x 0
        set y 0
        foreach member $members {
            set iterm [lindex $member 1]
            lassign [$iterm getAvgXY] -> load_x load_y
            incr x $load_x
            incr y $load_y
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    puts "post_cts: [$net getName] drove [llength $loads] loads, now $groups buffers"
    incr split
}

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(HORSEFLY_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# clock trunks, from each clock pad to the first branching buffer, at twice
# the minimum width and spacing
create_ndr -name clock_trunk -spacing {Metal2:Metal5 0.42 TopMetal1 3.28} -width {Metal2:Metal5 0.40 TopMetal1 3.28}
set block [ord::get_db_block]
foreach pad {u_pad_core_clk u_pad_port_clk u_pad_spi_sck} {
    set net [[[$block findInst $pad] findITerm p2c] getNet]
    while {$net ne "NULL"} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
            break
        }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set net [$iterm getNet]
            }
        }
    }
}
