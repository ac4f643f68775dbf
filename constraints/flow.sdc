set constraints [expr {[info exists ::env(HORSEFLY_CONSTRAINTS)] ? $::env(HORSEFLY_CONSTRAINTS) : "constraints"}]

array set clock_period {core_clk 8.68 port_clk 34.72 spi_sck 100.0}
source $constraints/clocks.sdc

set board_input {2.0 22.6}
set board_output {0.0 22.6}
set spi_budget {0.0 40.0}
# shift runs at 40 ns; at functional clocks the scan pins get a tenth of the period,
# so that repair works on the chains' hold paths rather than on scan_out
set scan_fraction 0.1
source $constraints/ports.sdc

source $constraints/crossings.sdc

# the flow leaves scan_en free, so it reaches scan_out through the output gates at functional
# clocks; every sign-off mode holds scan_en constant and shift times the gates at 40 ns
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# at functional clocks the output pad alone takes about 4.5 ns into 10 pF, so scan_out
# can never meet a functional budget; every sign-off mode but shift holds scan_en low,
# and shift times scan_out at 40 ns
set_false_path -setup -to [get_ports {scan_out[*]}]
