# cells that drive only one macro's pins go just outside the halo of the edge
# those pins sit on. The placer can leave a tie cell or a wrapper's BIST
# register on the far side of its macro, and the net then crosses the macro
# on TopMetal1 and drops into the pin row between the straps, where the
# detailed router finds no room.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(41.0 * $dbu)}]
set moved 0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set macro ""
    set pins {}
    set alone 1
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
            set alone 0
        }
        foreach load [$net getITerms] {
            if {$load eq $output} continue
            set owner [$load getInst]
            if {![[$owner getMaster] isBlock] || ($macro ne "" && $owner ne $macro)} {
                set alone 0
                break
            }
            set macro $owner
            lappend pins $load
        }
    }
    if {!$alone || $macro eq ""} continue

    # pin centroid and the nearest macro edge
    set box [$macro getBBox]
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set pin_box [$pin getBBox]
        set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    }
    set x [expr {round($x / [llength $pins])}]
    set y [expr {round($y / [llength $pins])}]
    set gaps [list [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north \
                  [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east]
    set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch $side {
        south { set y [expr {[$box yMin] - $halo - $height}] }
        north { set y [expr {[$box yMax] + $halo}] }
        west  { set x [expr {[$box xMin] - $halo - $width}] }
        east  { set x [expr {[$box xMax] + $halo}] }
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
}
puts "\[INFO FLW-0740\] $moved cells placed beside the macro pins they alone drive"
