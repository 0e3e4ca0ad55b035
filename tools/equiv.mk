# Equivalence of the flow's last netlist with the RTL

# The checker refuses inputs behind a symbolic link or in its own folder, so it runs in the real build folder
# with its inputs one folder below.
EQUIV_DIR = $(realpath $(ROOT)/build)/equiv
EQUIV_DATABASE ?= $(RESULTS)/5_route.odb
EQUIV_THREADS ?= 4
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_SEQ_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

.PHONY: equiv
equiv: $(EQUIV_DATABASE)
	@echo "equivalence: $(notdir $(EQUIV_DATABASE)) against the RTL"
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	EQUIV_DB=$(EQUIV_DATABASE) EQUIV_OUT=$(EQUIV_DIR)/in/layout.v $(PNR_EXE) -exit $(ROOT)/tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	python3 $(ROOT)/tools/equiv_prepare.py $(EQUIV_DIR)/in/layout.v $(EQUIV_DIR)/in/netlist.v $(EQUIV_DIR)/in/job.yaml $(EQUIV_THREADS) $(EQUIV_LIBS)
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(EQUIV_SEQ_LIB) $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib),--lib $(lib)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cd $(EQUIV_DIR) && eqcheck --config in/job.yaml > check.log 2>&1; \
		status=$$?; tail -2 check.log; exit $$status
