export DESIGN_NAME = horsefly_rx
export DESIGN_NICKNAME = horsefly_rx
export PLATFORM = ihp-sg13g2

export HORSEFLY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HORSEFLY_FLOW = $(HORSEFLY_ROOT)/flow
export HORSEFLY_CONSTRAINTS = $(HORSEFLY_ROOT)/constraints

export NUM_CORES = 4

# sources, as listed in design.json
HORSEFLY_RTL_FILES ?= $(addprefix $(HORSEFLY_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HORSEFLY_ROOT)/design.json))
export VERILOG_FILES = $(HORSEFLY_RTL_FILES)
export SDC_FILE = $(HORSEFLY_CONSTRAINTS)/flow.sdc

# libraries
SRAM_64 = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_32 = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LIB = $(PLATFORM_DIR)/lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_64).lef $(SRAM_DIR)/lef/$(SRAM_32).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_64).gds $(SRAM_DIR)/gds/$(SRAM_32).gds

# the platform's copies of the 512x64 Liberty give A_DOUT a max_capacitance of 6.4e-14 pF,
# which stops the resizer (RSZ-0169); the kit's own copies differ only there (0.064 pF)
export SLOW_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_64)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_32)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_64)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_32)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_64)_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_32)_typ_1p20V_25C.lib
export LIB_FILES = $(TYP_LIB_FILES)
export CORNERS = slow fast

# input pads would otherwise serve ABC and the resizer as buffers;
# the platform appends its own list, which keeps sg13g2_slgcp_1 to the RTL's clock_gate
export DONT_USE_CELLS = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# synthesis
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export SYNTH_CANONICALIZE_TCL = $(HORSEFLY_FLOW)/synth_keep.tcl

# floorplan, in um; the outline follows the measured area at RTL freeze
# (cells after the tree and repair, and macros, 52% of the core)
export DIE_WIDTH := 3220
export DIE_HEIGHT := 2088
export CORE_WIDTH := 2500
export CORE_HEIGHT := 1368
# the middle macro strip's south edge above the core's
export WINDOW_STRIP_Y := 408
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA := $(shell python3 -c 'import sys; w, h, cw, ch = map(float, sys.argv[1:]); x, y = (w - cw) / 2, (h - ch) / 2; print(x, y, x + cw, y + ch)' $(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_WIDTH) $(CORE_HEIGHT))

export FOOTPRINT_TCL = $(HORSEFLY_FLOW)/pad.tcl
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE = 70

export POST_FLOORPLAN_TCL = $(HORSEFLY_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HORSEFLY_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 40 40
export PDN_TCL = $(HORSEFLY_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MAKE_TRACKS = $(HORSEFLY_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(HORSEFLY_FLOW)/fastroute.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(HORSEFLY_FLOW)/scan_stitch.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(HORSEFLY_FLOW)/place_report.tcl

# timing repair
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
# sign-off extraction reads more wire than the flow's estimates (run 05 had
# 40 slew and 7 capacitance misses that the flow did not see)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100

# clock tree; the SDC is read again once the tree is built
export CTS_CLUSTER_SIZE = 8
# at 100 um the trunk to a far sink passed 14 buffers of about 0.11 ns,
# each driving only 0.04 pF of wire and pins (run 05)
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HORSEFLY_FLOW)/post_cts.tcl
export HORSEFLY_SDC = $(SDC_FILE)
