# ECO 1 on the final routed 1.0 layout

ECO1_BUILD ?= $(abspath $(BUILD)/../eco1)
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_WORK := $(ECO1_BUILD)/orfs
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/$(DESIGN_NAME)/base
ECO1_LOGS := $(ECO1_WORK)/logs/asap7/$(DESIGN_NAME)/base
ECO1_PATCHES := $(ROOT)/eco/rtl.patch $(ROOT)/eco/bench.patch
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_SOURCES))
ECO1_ORFS_MAKE = $(MAKE) --no-print-directory -C $(ECO1_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO1_WORK) STPW_ROOT=$(ROOT) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
# The ECO layout's own reports, through the 1.0 targets pointed at it; -o keeps make from building its earlier stages
ECO1_AS_BUILD = $(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) -o $(ECO1_RESULTS)/6_final.odb -o $(ECO1_RESULTS)/5_route.odb

# Rules of the ECO, left out where its own layout stands in as the build for the 1.0 report targets
ifneq ($(abspath $(BUILD)),$(ECO1_BUILD))

.PHONY: signoff-1.1 eco1-sources eco1-synth eco1 eco1-layout eco1-check-route eco1-check-final eco1-check-slack eco1-report-clock eco1-check-rules eco1-equiv \
	eco1-scan-shift eco1-reset-x eco1-views eco1-views-commit eco1-compare-views eco1-checks test-eco1-check eco1-picture

# Patched copy of the sources
$(STAMPS)/eco1_sources.key: FORCE
	$(call content_key,$@,$(ECO1_PATCHES) $(ROOT)/eco/relocate.py $(ROOT)/design.json $(RTL_FILES) $(ROOT)/tb/stpw_tb.sv $(ROOT)/model/stpw_model.sv,)

$(ECO1_SRC)/design.json: $(STAMPS)/eco1_sources.key
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ROOT)/design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do echo "applying $$(basename $$patch)"; patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 $(ROOT)/eco/relocate.py $@ $(ROOT)

eco1-sources: $(ECO1_SRC)/design.json

# Synthesis of the patched RTL, which sign-off's equivalence check compares with the ECO netlist
$(STAMPS)/eco1_synth.key: $(ECO1_SRC)/design.json FORCE
	$(call content_key,$@,$(ECO1_RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk,$(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE))

$(ECO1_BUILD)/synth/$(DESIGN_NAME).v: $(STAMPS)/eco1_synth.key
	@echo "synthesizing the patched $(DESIGN_NAME)"
	mkdir -p $(ECO1_BUILD)
	cd $(ECO1_BUILD) && SYNTH_DIR=$(ECO1_BUILD)/synth RTL_FILES="$(ECO1_RTL_FILES)" $(SYNTH_CMD) > $(ECO1_BUILD)/synth.log 2>&1 \
		|| { tail -30 $(ECO1_BUILD)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO1_BUILD)/synth.log || true

eco1-synth: $(ECO1_BUILD)/synth/$(DESIGN_NAME).v

# The ECO on the final 1.0 database, its route check, the final reports and the DEF
$(STAMPS)/eco1.key: $(RESULTS)/6_final.odb FORCE
	$(call content_key,$@,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ROOT)/eco/eco1.tcl $(ROOT)/eco/eco1_edit.tcl $(FLOW_CONFIG) $(ROOT)/tools/pnr.tcl $(ROOT)/tools/eco_commands.tcl $(ROOT)/flow/route_wiring.tcl $(FINAL_SCRIPTS),)

$(ECO1_RESULTS)/6_final.odb: $(STAMPS)/eco1.key
	@echo "applying ECO 1 to the final 1.0 layout"
	rm -rf $(ECO1_WORK) && mkdir -p $(ECO1_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO1_RESULTS)/6_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_start.sdc
	$(ECO1_ORFS_MAKE) run RUN_SCRIPT=$(ROOT)/eco/eco1.tcl RUN_LOG_NAME_STEM=6_eco1 > $(ECO1_BUILD)/eco1.log 2>&1 \
		|| { tail -30 $(ECO1_BUILD)/eco1.log; exit 1; }
	@grep -E "FLW-097[0-6]" $(ECO1_BUILD)/eco1.log
	ROUTE_LOG=$(ECO1_LOGS)/6_eco1.log $(ROOT)/scripts/check_route.sh
	cp $(ECO1_RESULTS)/6_start.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/6_start.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_ORFS_MAKE) do-6_report > $(ECO1_BUILD)/final.log 2>&1 || { tail -30 $(ECO1_BUILD)/final.log; exit 1; }
	DEF_DATABASE=$@ DEF_OUTPUT=$(ECO1_BUILD)/final.def $(PNR_EXE) -exit $(ROOT)/flow/write_def.tcl > $(ECO1_BUILD)/final_def.log 2>&1
	cp $(ECO1_BUILD)/final.def $(ECO1_BUILD)/routed.def

$(ECO1_BUILD)/final.gds: $(ECO1_RESULTS)/6_final.odb
	@echo "writing the GDS of the ECO layout"
	$(ECO1_ORFS_MAKE) do-gds > $(ECO1_BUILD)/gds.log 2>&1 || { tail -30 $(ECO1_BUILD)/gds.log; exit 1; }
	cp $(ECO1_RESULTS)/6_final.gds $@

eco1: $(ECO1_BUILD)/final.gds

eco1-layout: $(ECO1_RESULTS)/6_final.odb

# Checks of the ECO layout
eco1-check-route: $(ECO1_RESULTS)/6_final.odb
	ROUTE_LOG=$(ECO1_LOGS)/6_eco1.log $(ROOT)/scripts/check_route.sh

eco1-check-final: $(ECO1_RESULTS)/6_final.odb
	$(ECO1_AS_BUILD) check-final

eco1-check-slack: $(ECO1_RESULTS)/6_final.odb
	$(ECO1_AS_BUILD) check-slack

eco1-report-clock: $(ECO1_RESULTS)/6_final.odb
	$(ECO1_AS_BUILD) report-clock

eco1-check-rules: $(ECO1_RESULTS)/6_final.odb
	$(ECO1_AS_BUILD) check-rules

eco1-equiv: $(ECO1_RESULTS)/6_final.odb $(ECO1_BUILD)/synth/$(DESIGN_NAME).v
	mkdir -p $(ECO1_BUILD)
	$(MAKE) --no-print-directory -o $(ECO1_RESULTS)/6_final.odb equiv SYNTH_DIR=$(ECO1_BUILD)/synth EQUIV_DATABASE=$(ECO1_RESULTS)/6_final.odb \
		EQUIV_DIR=$(realpath $(ECO1_BUILD))/equiv RTL_FILES="$(ECO1_RTL_FILES)"

eco1-scan-shift: $(ECO1_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory scan-shift GATE_DATABASE=$(ECO1_RESULTS)/6_final.odb GATE_DIR=$(ECO1_BUILD)/gatesim

eco1-reset-x: $(ECO1_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory reset-x GATE_DATABASE=$(ECO1_RESULTS)/6_final.odb GATE_DIR=$(ECO1_BUILD)/gatesim

# The ECO script against damaged start databases
ECO1_TEST_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) STPW_ROOT=$(ROOT) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
test-eco1-check: $(RESULTS)/6_final.odb
	ECO1_TEST_WORK=$(ECO1_BUILD)/check_test ECO1_TEST_START=$(RESULTS)/6_final.odb ECO1_TEST_SDC=$(RESULTS)/6_final.sdc \
	ECO1_TEST_RUNNER=$(PNR_EXE) ECO1_TEST_MAKE='$(ECO1_TEST_MAKE)' $(ROOT)/tests/eco1_check_test.sh

ECO1_CHECKS := eco1-check-route eco1-check-final eco1-report-clock eco1-check-rules eco1-equiv eco1-scan-shift eco1-reset-x
eco1-checks:
	@status=0; for check in $(ECO1_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# The ECO's cells and wires, highlighted over the placement density around the window table
eco1-picture: $(ECO1_BUILD)/final.def
	PICTURE_DEF=$(ECO1_BUILD)/final.def PICTURE_PNG=$(ROOT)/doc/layout_eco1.png PICTURE_RESOLUTION=0.08 \
	PICTURE_HIGHLIGHT='eco1_*' PICTURE_AREA="68 165 142 262" PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit $(ROOT)/scripts/layout_picture.tcl > $(ECO1_BUILD)/picture.log 2>&1

# Views of release 1.1, from the ECO layout, kept apart from those of 1.0
ECO1_VIEWS = BUILD=$(ECO1_BUILD) VIEWS_DATABASE=$(ECO1_RESULTS)/6_final.odb VIEWS_DEF=$(ECO1_BUILD)/final.def \
	VIEWS_GDS=$(ECO1_BUILD)/final.gds VIEWS_COMMITTED=$(ROOT)/views/eco1 VIEWS_TIED_INPUTS=apart
eco1-views: $(ECO1_BUILD)/final.gds
	$(ECO1_AS_BUILD) views $(ECO1_VIEWS)

eco1-views-commit: $(ECO1_BUILD)/final.gds
	$(ECO1_AS_BUILD) views-commit $(ECO1_VIEWS)

eco1-compare-views: $(ECO1_BUILD)/final.gds
	$(ECO1_AS_BUILD) compare-views $(ECO1_VIEWS)

# Release 1.1: the 1.0 layout and its checks, the ECO and the checks of its layout, the views of 1.1, then the full
# sign-off of the ECO layout. Every check runs, and the target fails if any of them failed.
signoff-1.1: $(BUILD)/final.gds $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/synth/$(DESIGN_NAME).v
	@[ "$(BUILD)" = "$(ROOT)/build/flow" ] || { echo "signoff/stpw_eco1.toml reads build/flow and build/eco1, not $(BUILD)"; exit 1; }
	@status=0; failed=""; \
	for check in $(PROJECT_CHECKS) $(ECO1_CHECKS); do \
		echo "make signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "make signoff: eco1-views"; \
	$(MAKE) --no-print-directory eco1-views || { status=1; failed="$$failed eco1-views"; }; \
	echo "make signoff: signoff run signoff/stpw_eco1.toml -j 4 $(SIGNOFF_ARGS)"; \
	$(SIGNOFF) run signoff/stpw_eco1.toml -j 4 $(SIGNOFF_ARGS) || { status=1; failed="$$failed sign-off"; }; \
	if [ $$status -eq 0 ]; then echo "make signoff: every check passed"; else echo "make signoff: failed:$$failed"; fi; \
	exit $$status

endif
