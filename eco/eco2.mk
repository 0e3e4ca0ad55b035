# ECO 2 on the final routed 1.1 layout

ECO2_BUILD ?= $(abspath $(BUILD)/../eco2)
ECO2_WORK := $(ECO2_BUILD)/orfs
ECO2_RESULTS := $(ECO2_WORK)/results/asap7/$(DESIGN_NAME)/base
ECO2_LOGS := $(ECO2_WORK)/logs/asap7/$(DESIGN_NAME)/base
ECO2_ORFS_MAKE = $(MAKE) --no-print-directory -C $(ECO2_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO2_WORK) STPW_ROOT=$(ROOT) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
# The ECO layout's own reports, through the 1.0 targets pointed at it; -o keeps make from building its earlier stages
ECO2_AS_BUILD = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) ECO1_BUILD=$(ECO1_BUILD) \
	-o $(ECO2_RESULTS)/6_final.odb -o $(ECO2_RESULTS)/5_route.odb
SPARE_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
SPARE_PLAN := $(ECO2_BUILD)/spare_plan.tsv
SPARE_LIST := $(ECO2_BUILD)/spares.tsv

# Rules of the ECO, left out where its own layout stands in as the build for the 1.0 report targets
ifneq ($(abspath $(BUILD)),$(ECO2_BUILD))
ifneq ($(abspath $(BUILD)),$(ECO1_BUILD))

.PHONY: signoff eco2-plan eco2 eco2-layout eco2-check-route eco2-check-spares eco2-check-final eco2-check-slack eco2-report-clock eco2-check-rules \
	eco2-equiv eco2-scan-shift eco2-reset-x eco2-views eco2-views-commit eco2-compare-views eco2-checks test-eco2-check eco2-picture

# Grid of the spare groups on the 1.1 layout
$(SPARE_PLAN): $(ECO1_BUILD)/final.def $(ROOT)/eco/spares.py
	@mkdir -p $(ECO2_BUILD)
	python3 $(ROOT)/eco/spares.py plan $(ECO1_BUILD)/final.def $@ $(SPARE_LEFS)

eco2-plan: $(SPARE_PLAN)

# The ECO on the final 1.1 database, its route check, the final reports, the DEF and the check of the spares
$(STAMPS)/eco2.key: $(ECO1_RESULTS)/6_final.odb $(SPARE_PLAN) FORCE
	$(call content_key,$@,$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.sdc $(SPARE_PLAN) $(ROOT)/eco/eco2.tcl $(ROOT)/eco/spares.py $(FLOW_CONFIG) $(ROOT)/tools/pnr.tcl $(ROOT)/tools/eco_commands.tcl $(ROOT)/tools/route_commands.tcl $(ROOT)/flow/route_wiring.tcl $(FINAL_SCRIPTS),)

$(ECO2_RESULTS)/6_final.odb: $(STAMPS)/eco2.key
	@echo "applying ECO 2 to the final 1.1 layout"
	rm -rf $(ECO2_WORK) && mkdir -p $(ECO2_RESULTS)
	cp $(ECO1_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_start.odb
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_start.sdc
	SPARE_PLAN=$(SPARE_PLAN) SPARE_LIST=$(SPARE_LIST) \
	$(ECO2_ORFS_MAKE) run RUN_SCRIPT=$(ROOT)/eco/eco2.tcl RUN_LOG_NAME_STEM=6_eco2 > $(ECO2_BUILD)/eco2.log 2>&1 \
		|| { tail -30 $(ECO2_BUILD)/eco2.log; exit 1; }
	@grep -E "FLW-09(7[0-9]|8[0-9])" $(ECO2_BUILD)/eco2.log
	ROUTE_LOG=$(ECO2_LOGS)/6_eco2.log $(ROOT)/scripts/check_route.sh
	cp $(ECO2_RESULTS)/6_start.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_RESULTS)/6_start.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_ORFS_MAKE) do-6_report > $(ECO2_BUILD)/final.log 2>&1 || { tail -30 $(ECO2_BUILD)/final.log; exit 1; }
	DEF_DATABASE=$@ DEF_OUTPUT=$(ECO2_BUILD)/final.def $(PNR_EXE) -exit $(ROOT)/flow/write_def.tcl > $(ECO2_BUILD)/final_def.log 2>&1
	cp $(ECO2_BUILD)/final.def $(ECO2_BUILD)/routed.def
	python3 $(ROOT)/eco/spares.py check $(ECO2_BUILD)/final.def $(SPARE_PLAN) $(SPARE_LIST) $(SPARE_LEFS) \
		|| { rm -f $@; exit 1; }

$(ECO2_BUILD)/final.gds: $(ECO2_RESULTS)/6_final.odb
	@echo "writing the GDS of the ECO 2 layout"
	$(ECO2_ORFS_MAKE) do-gds > $(ECO2_BUILD)/gds.log 2>&1 || { tail -30 $(ECO2_BUILD)/gds.log; exit 1; }
	cp $(ECO2_RESULTS)/6_final.gds $@

eco2: $(ECO2_BUILD)/final.gds

eco2-layout: $(ECO2_RESULTS)/6_final.odb

# Checks of the ECO layout
eco2-check-route: $(ECO2_RESULTS)/6_final.odb
	ROUTE_LOG=$(ECO2_LOGS)/6_eco2.log $(ROOT)/scripts/check_route.sh

eco2-check-spares: $(ECO2_RESULTS)/6_final.odb
	python3 $(ROOT)/eco/spares.py check $(ECO2_BUILD)/final.def $(SPARE_PLAN) $(SPARE_LIST) $(SPARE_LEFS)

eco2-check-final: $(ECO2_RESULTS)/6_final.odb
	$(ECO2_AS_BUILD) check-final

eco2-check-slack: $(ECO2_RESULTS)/6_final.odb
	$(ECO2_AS_BUILD) check-slack

eco2-report-clock: $(ECO2_RESULTS)/6_final.odb
	$(ECO2_AS_BUILD) report-clock

eco2-check-rules: $(ECO2_RESULTS)/6_final.odb
	$(ECO2_AS_BUILD) check-rules

eco2-equiv: $(ECO2_RESULTS)/6_final.odb $(ECO1_BUILD)/synth/$(DESIGN_NAME).v
	mkdir -p $(ECO2_BUILD)
	$(MAKE) --no-print-directory -o $(ECO2_RESULTS)/6_final.odb equiv SYNTH_DIR=$(ECO1_BUILD)/synth EQUIV_DATABASE=$(ECO2_RESULTS)/6_final.odb \
		EQUIV_DIR=$(realpath $(ECO2_BUILD))/equiv RTL_FILES="$(ECO1_RTL_FILES)"

eco2-scan-shift: $(ECO2_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory scan-shift GATE_DATABASE=$(ECO2_RESULTS)/6_final.odb GATE_DIR=$(ECO2_BUILD)/gatesim

eco2-reset-x: $(ECO2_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory reset-x GATE_DATABASE=$(ECO2_RESULTS)/6_final.odb GATE_DIR=$(ECO2_BUILD)/gatesim

# The ECO script and the spare check against bad inputs
ECO2_TEST_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) STPW_ROOT=$(ROOT) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
test-eco2-check: $(ECO2_RESULTS)/6_final.odb
	ECO2_TEST_WORK=$(ECO2_BUILD)/check_test ECO2_TEST_START=$(ECO1_RESULTS)/6_final.odb ECO2_TEST_SDC=$(ECO1_RESULTS)/6_final.sdc \
	ECO2_TEST_MAKE='$(ECO2_TEST_MAKE)' ECO2_TEST_DEF=$(ECO2_BUILD)/final.def ECO2_TEST_PLAN=$(SPARE_PLAN) ECO2_TEST_LIST=$(SPARE_LIST) \
	ECO2_TEST_LEFS="$(SPARE_LEFS)" $(ROOT)/tests/eco2_check_test.sh

ECO2_CHECKS := eco2-check-route eco2-check-spares eco2-check-final eco2-report-clock eco2-check-rules eco2-equiv eco2-scan-shift eco2-reset-x
eco2-checks:
	@status=0; for check in $(ECO2_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# The spare groups over the layout
eco2-picture: $(ECO2_BUILD)/final.def
	python3 $(ROOT)/eco/spares_picture.py $(ECO2_BUILD)/final.def $(SPARE_PLAN) $(ROOT)/doc/layout_eco2.png $(SPARE_LEFS)

# Views of release 1.2, from the ECO layout, with the spare list
ECO2_VIEWS = BUILD=$(ECO2_BUILD) VIEWS_DATABASE=$(ECO2_RESULTS)/6_final.odb VIEWS_DEF=$(ECO2_BUILD)/final.def \
	VIEWS_GDS=$(ECO2_BUILD)/final.gds VIEWS_COMMITTED=$(ROOT)/views/eco2 VIEWS_TIED_INPUTS=apart
eco2-views: $(ECO2_BUILD)/final.gds
	$(ECO2_AS_BUILD) views $(ECO2_VIEWS)
	cp $(SPARE_LIST) $(ECO2_BUILD)/views/stpw_spares.tsv

eco2-views-commit: $(ECO2_BUILD)/final.gds
	$(ECO2_AS_BUILD) views-commit $(ECO2_VIEWS)
	cp $(SPARE_LIST) $(ROOT)/views/eco2/stpw_spares.tsv

eco2-compare-views: $(ECO2_BUILD)/final.gds
	$(ECO2_AS_BUILD) compare-views $(ECO2_VIEWS)

# Release 1.2: the 1.0 layout and its checks, ECO 1 and ECO 2, the checks of the 1.2 layout, the views of 1.2, then
# the full sign-off of the 1.2 layout. Every check runs, and the target fails if any of them failed.
signoff: $(BUILD)/final.gds $(ECO1_BUILD)/final.gds $(ECO2_BUILD)/final.gds $(ECO1_BUILD)/synth/$(DESIGN_NAME).v
	@[ "$(BUILD)" = "$(ROOT)/build/flow" ] || { echo "signoff/stpw_eco2.toml reads build/flow, build/eco1 and build/eco2, not $(BUILD)"; exit 1; }
	@status=0; failed=""; \
	for check in $(PROJECT_CHECKS) $(ECO2_CHECKS); do \
		echo "make signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "make signoff: eco2-views"; \
	$(MAKE) --no-print-directory eco2-views || { status=1; failed="$$failed eco2-views"; }; \
	echo "make signoff: signoff run signoff/stpw_eco2.toml -j 4 $(SIGNOFF_ARGS)"; \
	$(SIGNOFF) run signoff/stpw_eco2.toml -j 4 $(SIGNOFF_ARGS) || { status=1; failed="$$failed sign-off"; }; \
	if [ $$status -eq 0 ]; then echo "make signoff: every check passed"; else echo "make signoff: failed:$$failed"; fi; \
	exit $$status

endif
endif
