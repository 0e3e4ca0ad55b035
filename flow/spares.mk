# Spare cells on the final routed layout

SPARES_BUILD ?= $(abspath $(BUILD)/../spares)
SPARES_WORK := $(SPARES_BUILD)/orfs
SPARES_RESULTS := $(SPARES_WORK)/results/asap7/$(DESIGN_NAME)/base
SPARES_LOGS := $(SPARES_WORK)/logs/asap7/$(DESIGN_NAME)/base
SPARES_ORFS_MAKE = $(MAKE) --no-print-directory -C $(SPARES_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(SPARES_WORK) STPW_ROOT=$(ROOT) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
# The spare layout's own reports, through the flow's targets pointed at it; -o keeps make from building its earlier stages
SPARES_AS_BUILD = $(MAKE) --no-print-directory BUILD=$(SPARES_BUILD) -o $(SPARES_RESULTS)/6_final.odb -o $(SPARES_RESULTS)/5_route.odb
SPARE_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
SPARE_PLAN := $(SPARES_BUILD)/spare_plan.tsv
SPARE_LIST := $(SPARES_BUILD)/spares.tsv

# Rules of the stage, left out where its own layout stands in as the build for the flow's report targets
ifneq ($(abspath $(BUILD)),$(SPARES_BUILD))

.PHONY: signoff spares-plan spares spares-layout spares-check-route spares-check-spares spares-check-final spares-check-slack spares-report-clock \
	spares-check-rules spares-equiv spares-scan-shift spares-reset-x spares-views spares-views-commit spares-compare-views \
	spares-checks test-spares-check spares-picture

# Grid of the spare groups on the final layout
$(SPARE_PLAN): $(BUILD)/final.def $(ROOT)/flow/spares.py
	@mkdir -p $(SPARES_BUILD)
	python3 $(ROOT)/flow/spares.py plan $(BUILD)/final.def $@ $(SPARE_LEFS)

spares-plan: $(SPARE_PLAN)

# The spares on the final database, their route check, the final reports, the DEF and the check of the spares
$(STAMPS)/spares.key: $(RESULTS)/6_final.odb $(SPARE_PLAN) FORCE
	$(call content_key,$@,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(SPARE_PLAN) $(ROOT)/flow/spares.tcl $(ROOT)/flow/spares.py $(FLOW_CONFIG) $(ROOT)/tools/pnr.tcl $(ROOT)/tools/eco_commands.tcl $(ROOT)/tools/route_commands.tcl $(ROOT)/flow/route_wiring.tcl $(FINAL_SCRIPTS),)

$(SPARES_RESULTS)/6_final.odb: $(STAMPS)/spares.key
	@echo "adding the spare cells to the final layout"
	rm -rf $(SPARES_WORK) && mkdir -p $(SPARES_RESULTS)
	cp $(RESULTS)/6_final.odb $(SPARES_RESULTS)/6_start.odb
	cp $(RESULTS)/6_final.sdc $(SPARES_RESULTS)/6_start.sdc
	SPARE_PLAN=$(SPARE_PLAN) SPARE_LIST=$(SPARE_LIST) \
	$(SPARES_ORFS_MAKE) run RUN_SCRIPT=$(ROOT)/flow/spares.tcl RUN_LOG_NAME_STEM=6_spares > $(SPARES_BUILD)/spares.log 2>&1 \
		|| { tail -30 $(SPARES_BUILD)/spares.log; exit 1; }
	@grep -E "FLW-09(7[0-9]|8[0-9])" $(SPARES_BUILD)/spares.log
	ROUTE_LOG=$(SPARES_LOGS)/6_spares.log $(ROOT)/scripts/check_route.sh
	cp $(SPARES_RESULTS)/6_start.sdc $(SPARES_RESULTS)/6_1_fill.sdc
	cp $(SPARES_RESULTS)/6_start.sdc $(SPARES_RESULTS)/6_final.sdc
	$(SPARES_ORFS_MAKE) do-6_report > $(SPARES_BUILD)/final.log 2>&1 || { tail -30 $(SPARES_BUILD)/final.log; exit 1; }
	DEF_DATABASE=$@ DEF_OUTPUT=$(SPARES_BUILD)/final.def $(PNR_EXE) -exit $(ROOT)/flow/write_def.tcl > $(SPARES_BUILD)/final_def.log 2>&1
	cp $(SPARES_BUILD)/final.def $(SPARES_BUILD)/routed.def
	python3 $(ROOT)/flow/spares.py check $(SPARES_BUILD)/final.def $(SPARE_PLAN) $(SPARE_LIST) $(SPARE_LEFS) \
		|| { rm -f $@; exit 1; }

$(SPARES_BUILD)/final.gds: $(SPARES_RESULTS)/6_final.odb
	@echo "writing the GDS of the layout with its spares"
	$(SPARES_ORFS_MAKE) do-gds > $(SPARES_BUILD)/gds.log 2>&1 || { tail -30 $(SPARES_BUILD)/gds.log; exit 1; }
	cp $(SPARES_RESULTS)/6_final.gds $@

spares: $(SPARES_BUILD)/final.gds

spares-layout: $(SPARES_RESULTS)/6_final.odb

# Checks of the layout with its spares
spares-check-route: $(SPARES_RESULTS)/6_final.odb
	ROUTE_LOG=$(SPARES_LOGS)/6_spares.log $(ROOT)/scripts/check_route.sh

spares-check-spares: $(SPARES_RESULTS)/6_final.odb
	python3 $(ROOT)/flow/spares.py check $(SPARES_BUILD)/final.def $(SPARE_PLAN) $(SPARE_LIST) $(SPARE_LEFS)

spares-check-final: $(SPARES_RESULTS)/6_final.odb
	$(SPARES_AS_BUILD) check-final

spares-check-slack: $(SPARES_RESULTS)/6_final.odb
	$(SPARES_AS_BUILD) check-slack

spares-report-clock: $(SPARES_RESULTS)/6_final.odb
	$(SPARES_AS_BUILD) report-clock

spares-check-rules: $(SPARES_RESULTS)/6_final.odb
	$(SPARES_AS_BUILD) check-rules

spares-equiv: $(SPARES_RESULTS)/6_final.odb $(SYNTH_DIR)/$(DESIGN_NAME).v
	mkdir -p $(SPARES_BUILD)
	$(MAKE) --no-print-directory -o $(SPARES_RESULTS)/6_final.odb equiv EQUIV_DATABASE=$(SPARES_RESULTS)/6_final.odb \
		EQUIV_DIR=$(realpath $(SPARES_BUILD))/equiv

spares-scan-shift: $(SPARES_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory scan-shift GATE_DATABASE=$(SPARES_RESULTS)/6_final.odb GATE_DIR=$(SPARES_BUILD)/gatesim

spares-reset-x: $(SPARES_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory reset-x GATE_DATABASE=$(SPARES_RESULTS)/6_final.odb GATE_DIR=$(SPARES_BUILD)/gatesim

# The spare script and the spare check against bad inputs
SPARES_TEST_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) STPW_ROOT=$(ROOT) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
test-spares-check: $(SPARES_RESULTS)/6_final.odb
	SPARES_TEST_WORK=$(SPARES_BUILD)/check_test SPARES_TEST_START=$(RESULTS)/6_final.odb SPARES_TEST_SDC=$(RESULTS)/6_final.sdc \
	SPARES_TEST_MAKE='$(SPARES_TEST_MAKE)' SPARES_TEST_DEF=$(SPARES_BUILD)/final.def SPARES_TEST_PLAN=$(SPARE_PLAN) \
	SPARES_TEST_LIST=$(SPARE_LIST) SPARES_TEST_LEFS="$(SPARE_LEFS)" $(ROOT)/tests/spares_check_test.sh

SPARES_CHECKS := spares-check-route spares-check-spares spares-check-final spares-report-clock spares-check-rules spares-equiv \
	spares-scan-shift spares-reset-x
spares-checks:
	@status=0; for check in $(SPARES_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# The spare groups over the layout
spares-picture: $(SPARES_BUILD)/final.def
	python3 $(ROOT)/scripts/spares_picture.py $(SPARES_BUILD)/final.def $(SPARE_PLAN) $(ROOT)/doc/layout_spares.png $(SPARE_LEFS)

# Hand-off views, from the layout with its spares, with the spare list
SPARES_VIEWS = BUILD=$(SPARES_BUILD) VIEWS_DATABASE=$(SPARES_RESULTS)/6_final.odb VIEWS_DEF=$(SPARES_BUILD)/final.def \
	VIEWS_GDS=$(SPARES_BUILD)/final.gds VIEWS_COMMITTED=$(ROOT)/views VIEWS_TIED_INPUTS=apart
spares-views: $(SPARES_BUILD)/final.gds
	$(SPARES_AS_BUILD) views $(SPARES_VIEWS)
	cp $(SPARE_LIST) $(SPARES_BUILD)/views/stpw_spares.tsv

spares-views-commit: $(SPARES_BUILD)/final.gds
	$(SPARES_AS_BUILD) views-commit $(SPARES_VIEWS)
	cp $(SPARE_LIST) $(ROOT)/views/stpw_spares.tsv

spares-compare-views: $(SPARES_BUILD)/final.gds
	$(SPARES_AS_BUILD) compare-views $(SPARES_VIEWS)

# The release: the flow and its checks, the spares and the checks of their layout, the views, then the full sign-off
# of the layout with its spares. Every check runs, and the target fails if any of them failed. SIGNOFF_ARGS may add
# --record or --release, one at a time: the release bars compare the figures with the record.
signoff: $(BUILD)/final.gds $(SPARES_BUILD)/final.gds
	@[ "$(BUILD)" = "$(ROOT)/build/flow" ] || { echo "signoff/stpw.toml reads build/flow and build/spares, not $(BUILD)"; exit 1; }
	@status=0; failed=""; \
	for check in $(PROJECT_CHECKS) $(SPARES_CHECKS); do \
		echo "make signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "make signoff: spares-views"; \
	$(MAKE) --no-print-directory spares-views || { status=1; failed="$$failed spares-views"; }; \
	echo "make signoff: signoff run signoff/stpw.toml -j 4 $(SIGNOFF_ARGS)"; \
	$(SIGNOFF) run signoff/stpw.toml -j 4 $(SIGNOFF_ARGS) || { status=1; failed="$$failed sign-off"; }; \
	if [ $$status -eq 0 ]; then echo "make signoff: every check passed"; else echo "make signoff: failed:$$failed"; fi; \
	exit $$status

endif
