include = "signoff/horsefly_rx.limits.toml"
design = "design.json"
patience = 3

# the third ECO round's results; the routed run before the ECO is
# judged with -D results=.../base -D odb=.../base/6_final.odb
[vars]
results = "build/flow/results/ihp-sg13g2/horsefly_rx/eco3"
odb = "build/flow/results/ihp-sg13g2/horsefly_rx/eco3/6_final.odb"

# the extra rules take over an hour on this die; a release leaves them out too
[decks]
extra_rules = false

[files]
synth = "$results/1_2_yosys.v"
odb = "$odb"
gds = "$results/horsefly_rx.gds"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/macro_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/macro_models.sv"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[timing.macro_pin]]
name = [
    "u_pad_sb_data_0/pad", "u_pad_sb_data_1/pad", "u_pad_sb_data_2/pad", "u_pad_sb_data_3/pad",
    "u_pad_sb_valid/pad", "u_pad_sb_slot/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad",
    "u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad", "u_pad_scan_out_2/pad", "u_pad_scan_out_3/pad",
    "u_pad_scan_out_4/pad", "u_pad_scan_out_5/pad", "u_pad_scan_out_6/pad", "u_pad_scan_out_7/pad",
]
reason = "the 16 mA output pads drive the 10 pF board load; their Liberty limits lie below it although their delay tables reach it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis; scan_out is tied low in the RTL until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the clock-domain boundaries inside scan chains 2 and 7, open while the launching clock is low; they feed only scan inputs"

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "sb_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "spi_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["slot_sync"]
reason = "slot_sync is an asynchronous pin, taken into port_clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_egress_fifo.rd_gray", "u_core.u_egress_fifo.wr_gray", "u_core.u_egress_fifo.wr_bin[2]", "u_core.u_ingress_fifo.rd_gray", "u_core.u_ingress_fifo.wr_gray", "u_core.u_ingress_fifo.wr_bin[4]"]
reason = "Gray-coded FIFO pointers; the top bit of each binary pointer equals its Gray top bit, and synthesis merges the two where both drive the same logic, keeping the egress write one as wr_bin[2] and the ingress write one as wr_bin[4]"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_port_ingress.frame_errors_gray", "u_core.u_port_ingress.rx_dropped_gray"]
reason = "Gray-coded rx counters, which step by one at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_target.req_toggle", "u_core.u_reg_file.ack_toggle"]
reason = "SPI request and acknowledge toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.ctrl[1]"]
reason = "port soft reset bit, taken into port_clk before it drives the port reset flop"

[[crossing]]
scheme = "reset"
from = ["u_core.u_ingress_fifo.rd_up", "u_core.u_port_ingress.active"]
reason = "FIFO reset handshake: each side's state reaches the other only through synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.rdata"]
reason = "read data held in core_clk after the acknowledge; the SPI side loads it only when the synchronized acknowledge equals its request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.req_addr", "u_core.u_spi_target.req_write", "u_core.u_spi_target.req_wdata"]
reason = "request fields held in spi_sck flops until the next request; the core uses them only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_egress_fifo.storage", "u_core.u_ingress_fifo.storage"]
reason = "FIFO words, read only at entries that the synchronized Gray pointer has released"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test mode rst_n bypasses the reset synchronizers, so scan controls every reset from the pin"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_target.*"]
reason = "the SPI logic is reset by rst_n while spi_sck is stopped and is released by spi_csn falling, with no synchronizer (specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is released through the reset synchronizers of core_clk and port_clk"
