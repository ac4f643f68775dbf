FLOW_HOME ?= /opt/orfs/flow
PLATFORM = ihp-sg13g2
DESIGN = horsefly_rx

WORK = $(CURDIR)/build/flow
RESULTS = $(WORK)/results/$(PLATFORM)/$(DESIGN)/base
LOGS = $(WORK)/logs/$(PLATFORM)/$(DESIGN)/base
# ECO rounds and the final database
ECO1 = $(WORK)/results/$(PLATFORM)/$(DESIGN)/eco
ECO2 = $(WORK)/results/$(PLATFORM)/$(DESIGN)/eco2
ECO3 = $(WORK)/results/$(PLATFORM)/$(DESIGN)/eco3
FINAL = $(ECO3)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) HORSEFLY_RTL_FILES="$(abspath $(RTL))"
OPENROAD = openroad -no_splash -no_init -exit

# RTL may name another file set, such as a snapshot while units land
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
CONFIG = flow/config.mk design.json
SYNTH_HOOKS = flow/synth_keep.tcl
FLOORPLAN_HOOKS = flow/pad.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
PLACE_HOOKS = flow/scan_stitch.tcl flow/macro_pin_cells.tcl

# the checks load the database in the flow's own setting
CHECK_ENV = env DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) RESULTS=$(RESULTS)

STAMPS = build/stamps

.PHONY: synth floorplan place detail-place cts grt route gds eco flow-ci check-floorplan early ci signoff drc-extra clean reports bonding-table FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_6_place_repair_timing.odb
detail-place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
gds: $(FINAL)/$(DESIGN).gds
eco: $(FINAL)/$(DESIGN).gds

# each stage follows the content of its inputs, not their dates
$(STAMPS)/synth.sha: FORCE
	@scripts/stamp $@ $(RTL) $(CONSTRAINTS) $(SYNTH_HOOKS) flow/config.mk

$(STAMPS)/floorplan.sha: FORCE
	@scripts/stamp $@ $(FLOORPLAN_HOOKS)

$(STAMPS)/place.sha: FORCE
	@scripts/stamp $@ $(PLACE_HOOKS) flow/place_report.tcl

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

# the flow's do- steps run without its own date checks
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/3_6_place_repair_timing.odb: $(RESULTS)/3_place.odb
	rm -f $@
	$(ORFS) do-3_6_place_repair_timing

$(STAMPS)/cts.sha: FORCE
	@scripts/stamp $@ flow/post_cts.tcl

$(STAMPS)/route.sha: FORCE
	@scripts/stamp $@ flow/fastroute.tcl

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(STAMPS)/gds.sha: FORCE
	@scripts/stamp $@ scripts/gds_fill.py

# ECO rounds on the routed database, each against the sign-off parasitics of
# its own input; each later round takes what the previous one's routing
# changed, since the resizer sizes new buffers on estimated wires
PARASITICS = signoff run signoff/$(DESIGN).toml --only parasitics -j 4

$(STAMPS)/eco.sha: FORCE
	@scripts/stamp $@ flow/eco.tcl scripts/eco

build/signoff/base/parasitics/slow_1p08V_125C.spef: $(RESULTS)/6_final.gds
	$(PARASITICS) -D results=$(RESULTS) -D odb=$(RESULTS)/6_final.odb --out build/signoff/base

$(ECO1)/6_final.gds: $(RESULTS)/6_final.gds build/signoff/base/parasitics/slow_1p08V_125C.spef $(STAMPS)/eco.sha
	scripts/eco $(RESULTS) build/signoff/base/parasitics $(WORK) eco

build/signoff/eco/parasitics/slow_1p08V_125C.spef: $(ECO1)/6_final.gds
	$(PARASITICS) -D results=$(ECO1) -D odb=$(ECO1)/6_final.odb --out build/signoff/eco

$(ECO2)/6_final.gds: $(ECO1)/6_final.gds build/signoff/eco/parasitics/slow_1p08V_125C.spef $(STAMPS)/eco.sha
	scripts/eco $(ECO1) build/signoff/eco/parasitics $(WORK) eco2

build/signoff/eco2/parasitics/slow_1p08V_125C.spef: $(ECO2)/6_final.gds
	$(PARASITICS) -D results=$(ECO2) -D odb=$(ECO2)/6_final.odb --out build/signoff/eco2

$(ECO3)/6_final.gds: $(ECO2)/6_final.gds build/signoff/eco2/parasitics/slow_1p08V_125C.spef $(STAMPS)/eco.sha
	scripts/eco $(ECO2) build/signoff/eco2/parasitics $(WORK) eco3

# seal ring and fill in the design's own top cell, written once
%/$(DESIGN).gds: %/6_final.gds $(STAMPS)/gds.sha
	KLAYOUT_PATH=$(KLAYOUT_TECH) PDK=ihp-sg13g2 klayout -n sg13g2 -zz -r scripts/gds_fill.py \
	    -rd input=$< -rd output=$@ -rd threads=4

flow-ci: $(RESULTS)/3_3_place_gp.odb
	$(CHECK_ENV) ./scripts/flow_checks $(RESULTS)/3_3_place_gp.odb

check-floorplan: $(RESULTS)/3_6_place_repair_timing.odb
	$(CHECK_ENV) ./scripts/check_floorplan $(RESULTS)/3_6_place_repair_timing.odb

early: $(RESULTS)/3_6_place_repair_timing.odb
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_6_place_repair_timing.odb --out build/signoff/$(DESIGN).early

clean:
	rm -rf $(WORK) build/signoff/$(DESIGN).early build/signoff/base build/signoff/eco build/signoff/eco2 $(VIEWS)

ci:
	scripts/ci_checks

# everything from the RTL through the ECO rounds to the sealed GDS, then the sign-off and the
# project's own checks; hours on this machine
# (RECORD=1 renews runs/signoff.csv; RELEASE=1 applies the release bars and compares
# the figures with that record, so the two are separate runs, the record first)
SIGNOFF_JOBS ?= 8
ifneq ($(RECORD),)
ifneq ($(RELEASE),)
$(error RECORD=1 and RELEASE=1 are separate runs of make signoff, the record first)
endif
endif
signoff: $(FINAL)/$(DESIGN).gds
	SIGNOFF_FLAGS="-j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE),--release)" scripts/signoff_checks $(FINAL)

# the kit's deck with its extra rules, which the sign-off leaves out (over an
# hour on this die); the configuration differs from signoff/ in that key alone
drc-extra: $(FINAL)/$(DESIGN).gds
	mkdir -p build/drc_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(DESIGN).toml > build/drc_extra/$(DESIGN).toml
	grep -q '^extra_rules = true$$' build/drc_extra/$(DESIGN).toml
	signoff run build/drc_extra/$(DESIGN).toml --only drc -j 4 --out build/signoff/$(DESIGN).drc_extra

# views for integration, from the final database and the sign-off's extraction; each
# step prints its time and keeps its log in build/views/logs, and make -j4 views runs
# the corners and modes side by side
SIGNOFF_OUT = build/signoff/$(DESIGN)
VIEWS = build/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift capture mbist
VIEW_STEP = scripts/views/step $(VIEWS)/logs
VIEW_ENV = env VIEW_ODB=$(abspath $(FINAL)/6_final.odb) VIEW_OUT=$(abspath $(VIEWS)) \
    VIEW_WORK=$(abspath $(VIEWS)/work) VIEW_ROOT=$(CURDIR)
VIEW_OPENROAD = openroad -no_splash -no_init -exit -threads 1

.PHONY: views views-inputs views-gds views-spef views-lef views-netlists views-liberty views-sdc \
    $(VIEW_CORNERS:%=views-liberty-%) $(VIEW_MODES:%=views-sdc-%)

views: views-gds views-spef views-lef views-netlists views-liberty views-sdc
	@$(VIEW_STEP) summary scripts/views/summary $(VIEWS) $(DESIGN)
	@cat $(VIEWS)/logs/summary.log
	@echo "views: all done in $$(( $$(date +%s) - $$(cat $(VIEWS)/work/start) )) s"

# the timing views read a copy of the constraints without set_driving_cell
views-inputs:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs $(VIEWS)/work/constraints
	date +%s > $(VIEWS)/work/start
	@$(VIEW_STEP) inputs scripts/views/inputs $(FINAL)/6_final.odb $(FINAL)/$(DESIGN).gds \
	    $(VIEW_CORNERS:%=$(SIGNOFF_OUT)/parasitics/%.spef) $(VIEW_MODES:%=constraints/%.sdc)
	cp constraints/*.sdc $(VIEWS)/work/constraints/
	sed '/^set_driving_cell/d' constraints/ports.sdc > $(VIEWS)/work/constraints/ports.sdc
	! grep -n set_driving_cell $(VIEWS)/work/constraints/*.sdc

views-gds: views-inputs
	@$(VIEW_STEP) gds cp $(FINAL)/$(DESIGN).gds $(VIEWS)/$(DESIGN).gds

views-spef: views-inputs
	@$(foreach corner,$(VIEW_CORNERS),$(VIEW_STEP) spef_$(corner) \
	    cp $(SIGNOFF_OUT)/parasitics/$(corner).spef $(VIEWS)/$(DESIGN)_$(corner).spef &&) true

views-lef: views-inputs
	@$(VIEW_STEP) lef $(VIEW_ENV) $(VIEW_OPENROAD) scripts/views/abstract.tcl

views-netlists: views-inputs
	@$(VIEW_STEP) netlists $(VIEW_ENV) $(VIEW_OPENROAD) scripts/views/netlists.tcl
	@$(VIEW_STEP) check_lvs_netlist scripts/check_lvs_netlist $(VIEWS)/$(DESIGN).cdl $(FINAL)/6_final.odb

views-liberty: $(VIEW_CORNERS:%=views-liberty-%)

$(VIEW_CORNERS:%=views-liberty-%): views-liberty-%: views-inputs
	@$(VIEW_STEP) liberty_$* $(VIEW_ENV) VIEW_CORNER=$* VIEW_SPEF=$(abspath $(SIGNOFF_OUT)/parasitics/$*.spef) \
	    VIEW_CONSTRAINTS=$(abspath $(VIEWS)/work/constraints) $(VIEW_OPENROAD) scripts/views/timing.tcl

# the SDC is the same at every corner, so the slow one's Liberty serves
views-sdc: $(VIEW_MODES:%=views-sdc-%)

$(VIEW_MODES:%=views-sdc-%): views-sdc-%: views-inputs
	@$(VIEW_STEP) sdc_$* $(VIEW_ENV) VIEW_CORNER=slow_1p08V_125C VIEW_MODE=$* $(VIEW_OPENROAD) scripts/views/sdc.tcl

# reports of the final database and its sign-off outputs, into build/reports
# (FINAL and SIGNOFF_OUT may name another run)
REPORTS = build/reports
REPORT_JOBS ?= 4
REPORT_MODES = func shift capture mbist
REPORT_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
REPORT_STEP = scripts/report_step $(REPORTS)/steps
TECH_LEF = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef

# Liberty per corner as the sign-off reads it, with the kit's SRAM views of the fast corner at -55 C
KIT_LIB = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
IO_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
LIBS_slow_1p08V_125C = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(SRAMS:%=$(SRAM_LIB)/%_slow_1p08V_125C.lib)
LIBS_typ_1p20V_25C = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(IO_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(SRAMS:%=$(SRAM_LIB)/%_typ_1p20V_25C.lib)
LIBS_fast_1p32V_m40C = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(SRAMS:%=$(SRAM_LIB)/%_fast_1p32V_m55C.lib)

TIMING_RUNS = $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORTS)/timing/$(mode).$(corner)/slack.tsv))

reports:
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(REPORT_JOBS) $(REPORTS)/summary.txt && \
	    echo "reports: $(REPORTS)/summary.txt after $$(( $$(date +%s) - start )) s"

# one OpenROAD session per mode and corner
define timing_run
$(REPORTS)/timing/$(1).$(2)/slack.tsv: $(FINAL)/6_final.odb $(SIGNOFF_OUT)/parasitics/$(2).spef $(LIBS_$(2)) \
        $(CONSTRAINTS) scripts/report_timing.tcl scripts/report_step
	rm -rf $$(@D)
	$(REPORT_STEP) timing.$(1).$(2) env HORSEFLY_CONSTRAINTS=$(CURDIR)/constraints REPORT_OUT=$$(@D) \
	    REPORT_ODB=$(FINAL)/6_final.odb REPORT_SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef \
	    REPORT_SDC=constraints/$(1).sdc REPORT_LIBS="$(LIBS_$(2))" \
	    $(OPENROAD) -threads 1 scripts/report_timing.tcl
endef
$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call timing_run,$(mode),$(corner)))))

$(REPORTS)/timing.txt: $(TIMING_RUNS) $(SIGNOFF_OUT)/report.json signoff/$(DESIGN).toml signoff/$(DESIGN).limits.toml scripts/reports.py
	$(REPORT_STEP) timing_tables python3 scripts/reports.py timing $(REPORTS)/timing $(SIGNOFF_OUT)/report.json \
	    --toml signoff/$(DESIGN).limits.toml signoff/$(DESIGN).toml --modes $(REPORT_MODES) --corners $(REPORT_CORNERS) \
	    --database $(FINAL)/6_final.odb \
	    --out $@ --json $(REPORTS)/timing.json

# the committed table must be the one of the final database
$(REPORTS)/bonding_table.csv: $(FINAL)/6_final.odb doc/bonding_table.csv scripts/bonding_table.py scripts/report_step
	$(REPORT_STEP) bonding_table scripts/bonding_table $(FINAL)/6_final.odb --csv $@.new
	tail -n +2 doc/bonding_table.csv > $@.committed
	tail -n +2 $@.new | cmp -s - $@.committed || \
	    { echo "reports: doc/bonding_table.csv differs from $(FINAL)/6_final.odb, run make bonding-table"; exit 1; }
	mv $@.new $@
	rm $@.committed

$(REPORTS)/ir.txt: $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(SIGNOFF_OUT)/ir/VDD.current.csv \
        $(SIGNOFF_OUT)/ir/VSS.current.csv $(REPORTS)/bonding_table.csv signoff/$(DESIGN).limits.toml scripts/reports.py
	$(REPORT_STEP) ir python3 scripts/reports.py ir $(SIGNOFF_OUT)/ir $(REPORTS)/bonding_table.csv \
	    --limits signoff/$(DESIGN).limits.toml --out $@ --json $(REPORTS)/ir.json

$(REPORTS)/em.txt: $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv $(FINAL)/6_final.odb \
        scripts/check_em.py scripts/report_step
	$(REPORT_STEP) em scripts/check_em $(SIGNOFF_OUT)/ir $(FINAL)/6_final.odb $(TECH_LEF)
	cp $(REPORTS)/steps/em.log $@

$(REPORTS)/summary.txt: $(REPORTS)/timing.txt $(REPORTS)/ir.txt $(REPORTS)/em.txt $(REPORTS)/bonding_table.csv
	python3 scripts/reports.py summary $(REPORTS) $(SIGNOFF_OUT)/report.json --database $(FINAL)/6_final.odb \
	    --signoff $(SIGNOFF_OUT) --out $@

bonding-table: $(FINAL)/6_final.odb
	scripts/bonding_table $< --csv doc/bonding_table.csv --rst doc/bonding_table.rst
