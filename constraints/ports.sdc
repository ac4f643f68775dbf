set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# the budgets are set at the pads, so delays count from the clock pin's
# edge and the register's clock latency stays inside the path
# board port
set board_clock [list -clock port_clk]
set board_inputs [get_ports {rx_data[*] rx_valid rx_frame sb_ready}]
set board_outputs [get_ports {sb_data[*] sb_valid sb_slot}]
set_input_delay {*}$board_clock -min [lindex $board_input 0] $board_inputs
set_input_delay {*}$board_clock -max [lindex $board_input 1] $board_inputs
set_output_delay {*}$board_clock -min [lindex $board_output 0] $board_outputs
set_output_delay {*}$board_clock -max [lindex $board_output 1] $board_outputs

# spi target
set spi_clock [list -clock spi_sck]
set_input_delay {*}$spi_clock -min [lindex $spi_budget 0] [get_ports {spi_csn spi_mosi}]
set_input_delay {*}$spi_clock -max [lindex $spi_budget 1] [get_ports {spi_csn spi_mosi}]
set_output_delay {*}$spi_clock -min [lindex $spi_budget 0] [get_ports spi_miso]
set_output_delay {*}$spi_clock -max [lindex $spi_budget 1] [get_ports spi_miso]

# scan pins against the clocks of each chain's first and last flops
set scan_chain_clocks {
    0 core_clk core_clk
    1 core_clk core_clk
    2 spi_sck  core_clk
    3 core_clk core_clk
    4 core_clk core_clk
    5 core_clk core_clk
    6 port_clk port_clk
    7 port_clk core_clk
}
foreach {chain first last} $scan_chain_clocks {
    set_input_delay -clock $first -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay -clock $first -max [expr {$scan_fraction * $clock_period($first)}] [get_ports "scan_in\[$chain\]"]
    set_output_delay -clock $last -min 0.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay -clock $last -max [expr {$scan_fraction * $clock_period($last)}] [get_ports "scan_out\[$chain\]"]
}

# test controls
set test_clock [list -clock core_clk]
set test_max [expr {$scan_fraction * $clock_period(core_clk)}]
set_input_delay {*}$test_clock -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$test_clock -max $test_max [get_ports {scan_en test_mode}]

# asynchronous pins, bounded in crossings.sdc
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_input_delay -clock port_clk 0.0 [get_ports slot_sync]
set_output_delay -clock core_clk 0.0 [get_ports irq]
