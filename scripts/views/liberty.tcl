# the sign-off's views of a corner: the platform's standard cells, the kit's
# pads as signoff/horsefly_rx.toml names them, and the kit's SRAMs, whose
# fast corner is at -55 C
set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set pad_corner [dict get {
    slow_1p08V_125C slow_1p08V_3p0V_125C
    typ_1p20V_25C typ_1p2V_3p3V_25C
    fast_1p32V_m40C fast_1p32V_3p6V_m40C
} $corner]
set sram_corner [dict get {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
} $corner]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
