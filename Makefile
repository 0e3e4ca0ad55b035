# stpw build

ROOT := $(abspath .)
include $(ROOT)/tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export DESIGN_NAME := stpw
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export MACRO_NAMES := fakeram7_64x256 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64

BUILD ?= $(ROOT)/build/flow
STAMPS := $(BUILD)/stamps
export SYNTH_DIR := $(BUILD)/synth
ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/base

# Sources and constraints
RTL_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES := $(addprefix $(ROOT)/,$(RTL_SOURCES))
export SYNTH_SDC := $(ROOT)/constraints/stpw_func.sdc
SHIFT_SDC := $(ROOT)/constraints/stpw_shift.sdc

# Synthesis settings
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*
export SYNTH_LEAK_PRICE ?= 0.04

# Layout settings and hooks
FLOW_CONFIG := $(ROOT)/flow/config.mk
FLOORPLAN_SCRIPTS := $(FLOW_CONFIG) $(addprefix $(ROOT)/flow/,prepare.tcl scan.tcl geometry.tcl pins.tcl floorplan.tcl rules.tcl pdn.tcl pdn_vias.tcl write_def.tcl)
PLACE_SCRIPTS := $(FLOW_CONFIG) $(addprefix $(ROOT)/flow/,place.tcl stitch.tcl recover.tcl rules.tcl write_def.tcl)
CTS_SCRIPTS := $(FLOW_CONFIG) $(ROOT)/tools/pnr.tcl $(SYNTH_SDC) $(addprefix $(ROOT)/flow/,clock_tree.tcl restitch.tcl clock_repair.tcl rules.tcl write_def.tcl)
GRT_SCRIPTS := $(FLOW_CONFIG) $(addprefix $(ROOT)/flow/,rules.tcl write_def.tcl)
ROUTE_SCRIPTS := $(FLOW_CONFIG) $(ROOT)/tools/pnr.tcl $(addprefix $(ROOT)/flow/,route.tcl route_wiring.tcl eco.tcl rules.tcl write_def.tcl)
FINAL_SCRIPTS := $(FLOW_CONFIG) $(addprefix $(ROOT)/flow/,final.tcl write_def.tcl)
ORFS_MAKE = $(MAKE) --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) STPW_ROOT=$(ROOT) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
VIEW = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Record each stage's inputs by content, so that a stage runs again only when they change
define content_key
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $(1).new && echo '$(3)' >> $(1).new && sed -i 's|$(ROOT)/||' $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

.PHONY: all ci synth floorplan place cts route-global route final gds early report report-cts report-shift report-clock report-final check-final check-slack test-check-slack report-hold-cts report-hold test-hold-cells check-rules check-route check-flow \
	check-floorplan test-check-floorplan test-layout-checks test-check-route check-gates test-gate-enables report-growth picture clean-flow FORCE
all: place

# Synthesis
$(STAMPS)/synth.key: FORCE
	$(call content_key,$@,$(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk,$(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE))

$(SYNTH_DIR)/$(DESIGN_NAME).v: $(STAMPS)/synth.key
	@echo "synthesizing $(DESIGN_NAME)"
	cd $(BUILD) && $(SYNTH_CMD) > $(SYNTH_DIR).log 2>&1 || { tail -30 $(SYNTH_DIR).log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR).log || true

synth: $(SYNTH_DIR)/$(DESIGN_NAME).v

# Floorplan: macros, pins, scan flops, taps and power grid
$(STAMPS)/floorplan.key: $(SYNTH_DIR)/$(DESIGN_NAME).v FORCE
	$(call content_key,$@,$(SYNTH_DIR)/$(DESIGN_NAME).v $(SYNTH_SDC) $(FLOORPLAN_SCRIPTS) $(ROOT)/tools/tools.mk,)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.key
	@echo "floorplanning $(DESIGN_NAME)"
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN_NAME).v $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth do-floorplan
	DEF_DATABASE=$(RESULTS)/2_floorplan.odb DEF_OUTPUT=$(BUILD)/floorplan.def $(PNR_EXE) -exit $(ROOT)/flow/write_def.tcl > $(BUILD)/floorplan_def.log 2>&1

floorplan: $(RESULTS)/2_floorplan.odb

# Placement
$(STAMPS)/place.key: $(RESULTS)/2_floorplan.odb FORCE
	$(call content_key,$@,$(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS),)

$(RESULTS)/3_place.odb: $(STAMPS)/place.key
	@echo "placing $(DESIGN_NAME)"
	$(ORFS_MAKE) do-place
	DEF_DATABASE=$(RESULTS)/3_place.odb DEF_OUTPUT=$(BUILD)/placed.def $(PNR_EXE) -exit $(ROOT)/flow/write_def.tcl > $(BUILD)/placed_def.log 2>&1

place: $(RESULTS)/3_place.odb

# Clock tree and the repairs that follow it
$(STAMPS)/cts.key: $(RESULTS)/3_place.odb FORCE
	$(call content_key,$@,$(RESULTS)/3_place.odb $(CTS_SCRIPTS),)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.key
	@echo "building the clock tree of $(DESIGN_NAME)"
	$(ORFS_MAKE) do-cts
	DEF_DATABASE=$(RESULTS)/4_cts.odb DEF_OUTPUT=$(BUILD)/cts.def $(PNR_EXE) -exit $(ROOT)/flow/write_def.tcl > $(BUILD)/cts_def.log 2>&1

cts: $(RESULTS)/4_cts.odb

# Global routing
$(STAMPS)/grt.key: $(RESULTS)/4_cts.odb FORCE
	$(call content_key,$@,$(RESULTS)/4_cts.odb $(GRT_SCRIPTS),)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.key
	@echo "routing $(DESIGN_NAME) globally"
	$(ORFS_MAKE) do-grt
	DEF_DATABASE=$(RESULTS)/5_1_grt.odb DEF_OUTPUT=$(BUILD)/global_route.def $(PNR_EXE) -exit $(ROOT)/flow/write_def.tcl > $(BUILD)/global_route_def.log 2>&1

route-global: $(RESULTS)/5_1_grt.odb

# Detailed routing, antenna repair and fill cells, then two rounds of the timing ECO on the routed wires, the
# second of which writes the stage's result. A round repairs on the estimated wires of the nets that it touches,
# and their detailed routes cost up to 15 ps again, which the second round, on extracted wires, wins back.
# The ECO times on the sign-off parasitics in ECO_SPEF_DIR where make is given them.
$(STAMPS)/route.key: $(RESULTS)/5_1_grt.odb FORCE
	$(call content_key,$@,$(RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS),$(ROUTE_TIME_LIMIT) $(ECO_SPEF_DIR))

$(RESULTS)/5_route.odb: $(STAMPS)/route.key
	@echo "routing $(DESIGN_NAME) in detail"
	$(ORFS_MAKE) do-5_2_route do-5_3_fillcell do-5_route.sdc
	@echo "repairing the routed $(DESIGN_NAME)"
	$(ORFS_MAKE) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco.odb
	$(ORFS_MAKE) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco ECO_INPUT=5_4_eco.odb ECO_OUTPUT=5_route.odb
	DEF_DATABASE=$(RESULTS)/5_route.odb DEF_OUTPUT=$(BUILD)/routed.def $(PNR_EXE) -exit $(ROOT)/flow/write_def.tcl > $(BUILD)/routed_def.log 2>&1

route: $(RESULTS)/5_route.odb

# Final stage: global connection, extraction, drop analysis and the final reports
$(STAMPS)/final.key: $(RESULTS)/5_route.odb FORCE
	$(call content_key,$@,$(RESULTS)/5_route.odb $(FINAL_SCRIPTS),)

$(RESULTS)/6_final.odb: $(STAMPS)/final.key
	@echo "finishing $(DESIGN_NAME)"
	$(ORFS_MAKE) do-finish
	DEF_DATABASE=$(RESULTS)/6_final.odb DEF_OUTPUT=$(BUILD)/final.def $(PNR_EXE) -exit $(ROOT)/flow/write_def.tcl > $(BUILD)/final_def.log 2>&1

final: $(RESULTS)/6_final.odb

$(BUILD)/final.def: $(RESULTS)/6_final.odb ;

# GDS merged from the final DEF and the cell layouts
$(STAMPS)/gds.key: $(RESULTS)/6_final.odb FORCE
	$(call content_key,$@,$(RESULTS)/6_final.def $(FLOW_CONFIG),)

$(BUILD)/final.gds: $(STAMPS)/gds.key
	@echo "writing the GDS of $(DESIGN_NAME)"
	$(ORFS_MAKE) do-gds
	cp $(RESULTS)/6_final.gds $@

gds: $(BUILD)/final.gds

# Sign-off of constraints and taps on the placed design
early: $(RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/stpw.toml --early $(BUILD)/placed.def

SIGNOFF ?= signoff

# Floorplan and scan targets
check-floorplan: $(RESULTS)/3_place.odb
	CHECK_FLOORPLAN_DEF=$(BUILD)/floorplan.def CHECK_PLACED_DEF=$(BUILD)/placed.def CHECK_SETTINGS=$(FLOW_CONFIG) \
	CHECK_PENDING=$(ROOT)/signoff/pending $(VIEW) $(ROOT)/scripts/check_floorplan.tcl

test-check-floorplan:
	$(ROOT)/tests/check_floorplan_test.sh

# Timing, cells and thresholds of the placed design and of the clock tree
report: $(RESULTS)/3_place.odb
	REPORT_DATABASE=$(RESULTS)/3_place.odb REPORT_SDC=$(SYNTH_SDC) REPORT_PATHS=40 \
	$(PNR_EXE) -exit $(ROOT)/scripts/report_timing.tcl > $(BUILD)/timing_place.rpt 2>&1
	@grep -E "^(setup|hold|cells)" $(BUILD)/timing_place.rpt

report-cts: $(RESULTS)/4_cts.odb
	REPORT_DATABASE=$(RESULTS)/4_cts.odb REPORT_SDC=$(SYNTH_SDC) REPORT_PATHS=40 REPORT_TREE=1 \
	$(PNR_EXE) -exit $(ROOT)/scripts/report_timing.tcl > $(BUILD)/timing_cts.rpt 2>&1
	@grep -E "^(setup|hold|cells)" $(BUILD)/timing_cts.rpt

# Shift mode timing of the clock tree
report-shift: $(RESULTS)/4_cts.odb
	REPORT_DATABASE=$(RESULTS)/4_cts.odb REPORT_SDC=$(SHIFT_SDC) REPORT_PATHS=20 REPORT_TREE=1 \
	$(PNR_EXE) -exit $(ROOT)/scripts/report_timing.tcl > $(BUILD)/timing_shift.rpt 2>&1
	@grep -E "^(setup|hold|cells)" $(BUILD)/timing_shift.rpt

# Timing, cells, thresholds and utilization of a routed design on its extracted wires, in both modes. The final
# database of BUILD is timed unless ROUTED_DATABASE names another, and the reports are written to BUILD.
ROUTED_DATABASE ?= $(RESULTS)/6_final.odb
report-final: $(ROUTED_DATABASE)
	REPORT_DATABASE=$(ROUTED_DATABASE) REPORT_SDC=$(SYNTH_SDC) REPORT_PATHS=20 REPORT_TREE=1 REPORT_EXTRACT=1 \
	$(PNR_EXE) -threads $(PNR_THREADS) -exit $(ROOT)/scripts/report_timing.tcl > $(BUILD)/timing_final.rpt 2>&1 \
		|| { tail -3 $(BUILD)/timing_final.rpt; exit 1; }
	@grep -E "^(setup|hold|cells|utilization)" $(BUILD)/timing_final.rpt
	REPORT_DATABASE=$(ROUTED_DATABASE) REPORT_SDC=$(SHIFT_SDC) REPORT_PATHS=20 REPORT_TREE=1 REPORT_EXTRACT=1 \
	$(PNR_EXE) -threads $(PNR_THREADS) -exit $(ROOT)/scripts/report_timing.tcl > $(BUILD)/timing_final_shift.rpt 2>&1 \
		|| { tail -3 $(BUILD)/timing_final_shift.rpt; exit 1; }
	@grep -E "^(setup|hold)" $(BUILD)/timing_final_shift.rpt

# The final design's slack and SLVT share, which no pending row may excuse
check-final: report-final
	FLOW_PENDING=/dev/null FLOW_TIMING_REPORT=$(BUILD)/timing_final.rpt $(ROOT)/scripts/check_flow.sh
	FLOW_PENDING=/dev/null FLOW_TIMING_REPORT=$(BUILD)/timing_final_shift.rpt $(ROOT)/scripts/check_flow.sh

# The same slack and SLVT share against signoff/pending, for CI
check-slack: report-final
	@status=0; \
	FLOW_TIMING_REPORT=$(BUILD)/timing_final.rpt $(ROOT)/scripts/check_flow.sh || status=1; \
	FLOW_TIMING_REPORT=$(BUILD)/timing_final_shift.rpt $(ROOT)/scripts/check_flow.sh || status=1; \
	exit $$status

test-check-slack: $(RESULTS)/4_cts.odb
	SLACK_TEST_MAKE='$(MAKE) --no-print-directory' SLACK_TEST_UNROUTED=$(RESULTS)/4_cts.odb $(ROOT)/tests/check_slack_test.sh

# Core clock skew and insertion delay at both corners, and the macro offset, on the routed wires
report-clock: $(RESULTS)/6_final.odb
	CLOCK_DATABASE=$(RESULTS)/6_final.odb CLOCK_EXTRACT=1 CLOCK_SDC=$(SYNTH_SDC) \
	$(PNR_EXE) -exit $(ROOT)/scripts/report_clock.tcl > $(BUILD)/clock.rpt 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|macro|core_clk|[0-9]+ checks)" $(BUILD)/clock.rpt; exit $$status

# Hold delay cells by the endpoint that each pads, behind the clock tree and on the routed wires
report-hold-cts: $(RESULTS)/4_cts.odb
	HOLD_DATABASE=$(RESULTS)/4_cts.odb HOLD_SDC=$(SYNTH_SDC) \
	$(PNR_EXE) -exit $(ROOT)/scripts/hold_cells.tcl > $(BUILD)/hold_cts.rpt 2>&1; status=$$?; \
	grep -E "^(FAIL|hold_|macro_)" $(BUILD)/hold_cts.rpt; exit $$status

report-hold: $(RESULTS)/5_route.odb
	HOLD_DATABASE=$(RESULTS)/5_route.odb HOLD_EXTRACT=1 HOLD_SDC=$(SYNTH_SDC) \
	$(PNR_EXE) -exit $(ROOT)/scripts/hold_cells.tcl > $(BUILD)/hold_route.rpt 2>&1; status=$$?; \
	grep -E "^(FAIL|hold_|macro_)" $(BUILD)/hold_route.rpt; exit $$status

test-hold-cells:
	HOLD_RUNNER=$(PNR_EXE) $(ROOT)/tests/hold_cells_test.sh

# Worst setup path into every clock gate enable, after synthesis and behind the clock tree. The check fails
# where a data input port reaches an enable, since a gate captures its enable at its own early clock.
GATE_REPORT = $(PNR_EXE) -exit $(ROOT)/scripts/gate_enables.tcl
check-gates: $(RESULTS)/4_cts.odb
	GATE_DATABASE=$(RESULTS)/1_synth.odb GATE_SDC=$(SYNTH_SDC) $(GATE_REPORT) > $(BUILD)/gates_synth.rpt 2>&1; status=$$?; \
	grep -E "^(port_fed|PASS|FAIL|gates)" $(BUILD)/gates_synth.rpt; \
	GATE_DATABASE=$(RESULTS)/4_cts.odb GATE_TREE=1 GATE_SDC=$(SYNTH_SDC) $(GATE_REPORT) > $(BUILD)/gates_cts.rpt 2>&1 || status=1; \
	grep -E "^(port_fed|PASS|FAIL|gates)" $(BUILD)/gates_cts.rpt; exit $$status

test-gate-enables:
	GATE_RUNNER=$(PNR_EXE) $(ROOT)/tests/gate_enables_test.sh

# Cells by kind at each stage, and the units where the added ones sit
GROWTH_STAGES := 1_synth 3_place 4_cts 5_3_fillcell 5_route 6_final
report-growth: $(RESULTS)/6_final.odb
	@for stage in $(GROWTH_STAGES); do \
		echo "stage $$stage"; \
		GROWTH_DATABASE=$(RESULTS)/$$stage.odb $(PNR_EXE) -exit $(ROOT)/scripts/cell_growth.tcl 2>&1 | grep -E "^(cells|kind|unit)" \
			|| { echo "FAIL no cell count for $$stage"; exit 1; }; \
	done > $(BUILD)/growth.rpt
	@grep -E "^(stage|cells|kind)" $(BUILD)/growth.rpt

# Rules of the routed design: clock trunks, padding and reserved M7 tracks
check-rules: $(RESULTS)/5_route.odb
	RULES_DEF=$(BUILD)/routed.def $(VIEW) $(ROOT)/scripts/check_rules.tcl > $(BUILD)/rules.rpt 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|[0-9]+ checks)" $(BUILD)/rules.rpt; exit $$status

# Router violations, unrouted nets and antennas of detailed routing, against signoff/pending
check-route: $(RESULTS)/5_route.odb
	ROUTE_LOG=$(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/base/5_2_route.log $(ROOT)/scripts/check_route.sh
	ROUTE_LOG=$(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/base/5_4_eco.log $(ROOT)/scripts/check_route.sh
	ROUTE_LOG=$(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/base/5_5_eco.log $(ROOT)/scripts/check_route.sh

test-check-route:
	$(ROOT)/tests/check_route_test.sh

# Overflow after global routing and the slack estimated behind the clock tree, against signoff/pending. The slack
# keys carry the stage (tree_setup_slack, tree_hold_slack), apart from those of the routed layout.
check-flow: $(RESULTS)/5_1_grt.odb
	$(MAKE) report-cts report-shift
	FLOW_ROUTE_LOG=$(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/base/5_1_grt.log FLOW_TIMING_REPORT=$(BUILD)/timing_cts.rpt FLOW_STAGE=tree \
	$(ROOT)/scripts/check_flow.sh
	FLOW_TIMING_REPORT=$(BUILD)/timing_shift.rpt FLOW_STAGE=tree $(ROOT)/scripts/check_flow.sh

test-layout-checks:
	CLOCK_RUNNER=$(PNR_EXE) $(ROOT)/tests/layout_checks_test.sh

# Layout pictures: the floorplan by unit, and the placed and the routed block
picture: $(RESULTS)/6_final.odb
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(ROOT)/doc/layout_floorplan.png python3 $(ROOT)/scripts/floorplan_picture.py
	PICTURE_DEF=$(BUILD)/global_route.def PICTURE_CONGESTION=$(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/base/congestion.rpt \
	PICTURE_PNG=$(ROOT)/doc/layout_congestion.png python3 $(ROOT)/scripts/floorplan_picture.py
	PICTURE_DEF=$(BUILD)/placed.def PICTURE_PNG=$(ROOT)/doc/layout_placed.png PICTURE_RESOLUTION=0.5 \
	$(VIEW) $(ROOT)/scripts/layout_picture.tcl
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(ROOT)/doc/layout_routed.png PICTURE_RESOLUTION=0.6 PICTURE_ROUTED=1 \
	$(VIEW) $(ROOT)/scripts/layout_picture.tcl

# The project's own checks of the flow's layout and its netlist, which make signoff in flow/spares.mk runs with
# those of the layout with its spares
PROJECT_CHECKS := check-floorplan check-flow check-gates check-route check-rules check-final report-clock equiv scan-shift reset-x
SIGNOFF_ARGS ?=

# Continuous integration: sign-off of the sources, the flow at full size through detailed routing and the final
# stage, the spares, and the checks of each stage and layout. A miss of the clock report passes only while
# signoff/pending lists it.
ci:
	$(SIGNOFF) run signoff/stpw.toml --only lock,design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) test-check-floorplan
	$(MAKE) early
	$(MAKE) route-global
	$(MAKE) check-flow
	$(MAKE) check-gates
	$(MAKE) test-gate-enables
	$(MAKE) route
	$(MAKE) check-route
	$(MAKE) final
	$(MAKE) check-slack
	$(MAKE) test-check-slack
	$(MAKE) report-clock || grep -q "^clock_tree[[:space:]]" signoff/pending
	$(MAKE) test-check-route
	$(MAKE) check-rules
	$(MAKE) test-layout-checks
	$(MAKE) equiv
	$(MAKE) scan-shift
	$(MAKE) reset-x
	$(MAKE) test-gate-checks
	$(MAKE) test-check-abstract
	$(MAKE) test-hold-cells
	$(MAKE) spares-layout
	$(MAKE) spares-check-route
	$(MAKE) spares-check-slack
	$(MAKE) spares-equiv
	$(MAKE) test-spares-check

clean-flow:
	rm -rf $(BUILD)/orfs $(STAMPS) $(SYNTH_DIR)

include $(ROOT)/verify.mk

# Hand-off views of the final routed block
include $(ROOT)/flow/views.mk

# Gate-level scan shift and reset checks of the flow's last netlist
include $(ROOT)/tools/gatesim.mk
GATE_DATABASE ?= $(RESULTS)/5_route.odb
GATE_CHAINS ?= $(RESULTS)/scan_chains.txt
GATE_DIR ?= $(ROOT)/build/gatesim

.PHONY: scan-shift reset-x test-gate-checks
scan-shift: $(GATE_DATABASE)
	@$(GATE_CHECK) scan-shift --database $(GATE_DATABASE) --chains $(GATE_CHAINS) --work $(GATE_DIR)/scan_shift

reset-x: $(GATE_DATABASE)
	@$(GATE_CHECK) reset-x --database $(GATE_DATABASE) --work $(GATE_DIR)/reset_x

test-gate-checks: $(GATE_DATABASE)
	@$(GATE_ENV) GATE_DATABASE=$(GATE_DATABASE) GATE_CHAINS=$(GATE_CHAINS) GATE_DIR=$(GATE_DIR) \
	$(ROOT)/tests/gate_checks_test.sh

# Spare cells on the final layout, and the release's sign-off
include $(ROOT)/flow/spares.mk
