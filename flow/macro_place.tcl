set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set channel 40.0
set halo 40.0
set window_strip_y $::env(WINDOW_STRIP_Y)
set site_width 0.48

# find the macros by master and instance name
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $macro_masters} continue
    if {![regexp {(?:^|[./])(u_(?:survivor|context|window|softbit)[0-9]*)[./]} [$inst getName] -> role]} {
        utl::error FLW 701 "macro [$inst getName] has no place in the floorplan"
    }
    dict set macros $role $inst
}
foreach role {u_survivor0 u_context u_survivor1 u_window0 u_window1 u_window2 u_softbit0 u_softbit1} {
    if {![dict exists $macros $role]} {
        utl::error FLW 702 "no macro instance for $role"
    }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# left edges on the site grid, rounded away from the neighbour
proc snap {value grid {direction 0}} {
    set steps [expr {$value / $grid}]
    set steps [expr {$direction > 0 ? ceil($steps - 1e-9) : ($direction < 0 ? floor($steps + 1e-9) : round($steps))}]
    return [expr {$steps * $grid}]
}

# north strip flush with the core's north edge, pins facing south;
# middle strip below with the same columns, pins facing south too
# The prefilter settles beside the ingress FIFO in the south band, so window pins facing
# north put its 400 write, read and address nets across the strip, where only TopMetal1
# runs north to south (run 06 stalled at 2,000 router violations there).
lassign [macro_size [dict get $macros u_context]] wide_width wide_height
set strip_width [expr {3 * $wide_width + 2 * $channel}]
set strip_x [snap [expr {$core_x0 + ($core_x1 - $core_x0 - $strip_width) / 2.0}] $site_width]
set north_y [expr {$core_y1 - $wide_height}]
set middle_y [expr {$core_y0 + $window_strip_y}]
set column 0
foreach {north middle} {u_survivor0 u_window0 u_context u_window1 u_survivor1 u_window2} {
    set x [expr {$strip_x + [snap [expr {$column * ($wide_width + $channel)}] $site_width 1]}]
    place_macro -macro_name [[dict get $macros $north] getName] -location [list $x $north_y] -orientation R0 -exact
    place_macro -macro_name [[dict get $macros $middle] getName] -location [list $x $middle_y] -orientation R0 -exact
    incr column
}

# soft-bit FIFO in the south band's east end, under the sb pads, pins facing north
lassign [macro_size [dict get $macros u_softbit1]] narrow_width narrow_height
set x1 [snap [expr {$core_x1 - $narrow_width}] $site_width -1]
set x0 [snap [expr {$x1 - $channel - $narrow_width}] $site_width -1]
place_macro -macro_name [[dict get $macros u_softbit0] getName] -location [list $x0 $core_y0] -orientation MX -exact
place_macro -macro_name [[dict get $macros u_softbit1] getName] -location [list $x1 $core_y0] -orientation MX -exact

# halos as hard placement blockages; cut_rows and the placers honour those
dict for {role inst} $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo_dbu [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    set x_low [expr {max([$box xMin] - $halo_dbu, [$core xMin])}]
    set y_low [expr {max([$box yMin] - $halo_dbu, [$core yMin])}]
    set x_high [expr {min([$box xMax] + $halo_dbu, [$core xMax])}]
    set y_high [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
    odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
}

# the slivers beside the north strip are too narrow for useful logic
set north_low [expr {round(($north_y - $halo) * $dbu)}]
odb::dbBlockage_create $block [$core xMin] $north_low [expr {round($strip_x * $dbu)}] [$core yMax]
odb::dbBlockage_create $block [expr {round(($strip_x + $strip_width) * $dbu)}] $north_low [$core xMax] [$core yMax]


# Metal4 over the macros
# The macros' own Metal4 obstructions leave gaps between their supply pins, and the router
# threaded crossing nets through them into shorts with VDD and VSS (run 07). Crossings keep
# to Metal5 and TopMetal1 over the macros.
set metal4 [[$block getTech] findLayer Metal4]
dict for {role inst} $macros {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
