# Hand-off views of the routed block

VIEWS_DIR = $(BUILD)/views
VIEWS_COMMITTED = $(ROOT)/views
VIEWS_DATABASE ?= $(RESULTS)/6_final.odb
VIEWS_DEF ?= $(BUILD)/final.def
VIEWS_GDS ?= $(BUILD)/final.gds
VIEWS_THREADS ?= 4
VIEWS_STA ?= sta
# Gate inputs on one net in the timing models: together, the tool's default and that of the 1.0 views, or apart,
# as sign-off times them
VIEWS_TIED_INPUTS ?= together
VIEWS_COMMANDS = $(ROOT)/tools/views.tcl
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_LIBS = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/stpw_%.lib)
VIEWS_SDCS = $(VIEWS_MODES:%=$(VIEWS_DIR)/stpw_%.sdc)
VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" VIEWS_DATABASE=$(VIEWS_DATABASE)
VIEWS_RUN = $(VIEWS_ENV) $(PNR_EXE) -threads $(VIEWS_THREADS) -exit

.PHONY: views views-commit compare-views test-check-abstract

views: $(VIEWS_DIR)/stpw.v $(VIEWS_DIR)/stpw.spef $(VIEWS_DIR)/stpw.gds $(VIEWS_DIR)/stpw.lef $(VIEWS_LIBS) $(VIEWS_SDCS)
	@echo "views of stpw in $(VIEWS_DIR)"

# Netlist without the physical-only cells. The layout with its spares names its database as old (make -o), so
# the netlist also follows the layout's DEF, which changes with every new layout.
$(VIEWS_DIR)/stpw.v: $(VIEWS_DATABASE) $(VIEWS_DEF) $(ROOT)/flow/views_netlist.tcl
	@mkdir -p $(VIEWS_DIR)
	@echo "views: netlist"
	VIEWS_VERILOG=$@ $(VIEWS_RUN) $(ROOT)/flow/views_netlist.tcl > $(VIEWS_DIR)/netlist.log 2>&1 || { tail -20 $(VIEWS_DIR)/netlist.log; exit 1; }

# Parasitics, extracted by OpenROAD from the DEF that sign-off reads, exactly as sign-off extracts them. The
# place-and-route tool's own extraction put the port figures of the models up to 23 ps away from sign-off's
# parasitics (r43). ASAP7 has one set of extraction rules, which sign-off uses for the SS, TT and FF corners
# alike, so one SPEF serves all three.
$(VIEWS_DIR)/stpw.spef: $(VIEWS_DEF) $(ROOT)/flow/views_parasitics.tcl
	@mkdir -p $(VIEWS_DIR)
	@echo "views: parasitics"
	VIEWS_DEF=$(VIEWS_DEF) VIEWS_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" \
	$(VIEW) $(ROOT)/flow/views_parasitics.tcl > $(VIEWS_DIR)/parasitics.log 2>&1 || { tail -20 $(VIEWS_DIR)/parasitics.log; exit 1; }

$(VIEWS_DIR)/stpw.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Abstract, kept only if the check passes on it against the routed block
$(VIEWS_DIR)/stpw.lef: $(VIEWS_DATABASE) $(VIEWS_DEF) $(ROOT)/flow/views_lef.tcl $(ROOT)/scripts/check_abstract.tcl
	@mkdir -p $(VIEWS_DIR)
	@echo "views: abstract"
	VIEWS_LEF=$@ $(VIEWS_RUN) $(ROOT)/flow/views_lef.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	ABSTRACT_LEF=$@ ABSTRACT_DEF=$(VIEWS_DEF) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" \
	$(VIEW) $(ROOT)/scripts/check_abstract.tcl > $(VIEWS_DIR)/abstract_check.rpt 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|[0-9]+ checks)" $(VIEWS_DIR)/abstract_check.rpt; [ $$status -eq 0 ] || { rm -f $@; exit 1; }

# Stand-alone constraints of each mode, with the port budgets' reference pins taken from the routed tree
$(VIEWS_DIR)/stpw_%.sdc: $(ROOT)/constraints/stpw_%.sdc $(VIEWS_DATABASE) $(VIEWS_DIR)/stpw.spef $(ROOT)/flow/views_sdc.tcl
	@echo "views: constraints of $*"
	VIEWS_SDC_IN=$< VIEWS_SDC_OUT=$@ VIEWS_SPEF=$(VIEWS_DIR)/stpw.spef $(VIEWS_RUN) $(ROOT)/flow/views_sdc.tcl \
		> $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }

# Timing model of each corner, in a session of its own, from the functional constraints
$(VIEWS_DIR)/stpw_%.lib: $(VIEWS_DATABASE) $(VIEWS_DIR)/stpw.spef $(VIEWS_DIR)/stpw_func.sdc $(ROOT)/flow/views_liberty.tcl $(VIEWS_COMMANDS)
	@echo "views: timing model at $*"
	VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_DIR)/stpw.spef VIEWS_SDC=$(VIEWS_DIR)/stpw_func.sdc VIEWS_LIB_OUT=$@ \
	VIEWS_TIED_INPUTS=$(VIEWS_TIED_INPUTS) VIEWS_COMMANDS=$(VIEWS_COMMANDS) \
	$(VIEWS_RUN) $(ROOT)/flow/views_liberty.tcl > $(VIEWS_DIR)/liberty_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/liberty_$*.log; exit 1; }

# Refresh the committed abstract and timing models from the built ones
views-commit: $(VIEWS_DIR)/stpw.lef $(VIEWS_LIBS)
	mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# Each model against the flat block at its corner, on the same wires and port constraints
compare-views: $(VIEWS_DIR)/stpw.v $(VIEWS_DIR)/stpw.spef $(VIEWS_LIBS)
	@mkdir -p $(VIEWS_DIR)/compare
	for corner in $(VIEWS_CORNERS); do \
		for view in flat model; do \
			COMPARE_VIEW=$$view COMPARE_CORNER=$$corner COMPARE_NETLIST=$(VIEWS_DIR)/stpw.v COMPARE_SPEF=$(VIEWS_DIR)/stpw.spef \
			COMPARE_LIB=$(VIEWS_DIR)/stpw_$$corner.lib COMPARE_WORK=$(VIEWS_DIR)/compare PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" \
			$(VIEWS_STA) -no_init -threads $(VIEWS_THREADS) -exit $(ROOT)/scripts/compare_views.tcl \
				> $(VIEWS_DIR)/compare/$${view}_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/compare/$${view}_$$corner.log; exit 1; }; \
		done; \
	done
	@grep -h -E "^(corner|SS|TT|FF) " $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/compare/model_$(corner).log) \
		| awk '!/^corner/ || !seen++' | tee $(VIEWS_DIR)/compare.rpt

test-check-abstract:
	ABSTRACT_TEST_WORK=$(BUILD)/abstract_check_test PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" \
	$(ROOT)/tests/check_abstract_test.sh
