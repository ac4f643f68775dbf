kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

# the kit's bond pad reaches TopMetal2 on every signal pad, and the port rule
# counts it; signal routing is held to TopMetal1 by the project's layer check
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 8.68

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "port_clk"
modes = ["func", "capture", "mbist"]
period_ns = 34.72
uncertainty_ns = [0.05, 1.042]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "capture", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "rx_*"
modes = ["func", "capture", "mbist"]
input_ns = [2.0, 22.6]

[[timing.port]]
name = "sb_*"
modes = ["func", "capture", "mbist"]
input_ns = [2.0, 22.6]
output_ns = [0.0, 22.6]

[[timing.port]]
name = "spi_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_channel_capacity"
min = 96

# outline from 52% utilization at RTL freeze: die 3220 x 2088 um
[[goal]]
figure = "die_area_um2"
max = 6723360
