# Gate-level simulation of the flow's last netlist

GATE_THREADS ?= 4
GATE_TIMEOUT ?= 600
GATE_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

# Netlist of the layout without taps and fill, written as for the equivalence check
GATE_NETLIST_COMMAND = EQUIV_DB="$$GATE_DATABASE_FILE" EQUIV_OUT="$$GATE_NETLIST_FILE" $(PNR_EXE) -exit $(ROOT)/tools/equiv_netlist.tcl

# Four-state run from X. The cell models run without their specify blocks, whose checks and delays are all zero.
# Files without a timescale (netlist and macro models) take the harness's.
GATE_SIM_COMMAND = poppy sim -nospecify --timescale 1ns/1ps --threads $(GATE_THREADS) --seed 1 \
	-f "$$GATE_FILE_LIST" --top "$$GATE_TOP" $$GATE_PLUSARGS

# Settings of the check driver, in its environment
GATE_ENV = GATE_NETLIST_COMMAND='$(GATE_NETLIST_COMMAND)' GATE_SIM_COMMAND='$(GATE_SIM_COMMAND)' \
	GATE_CELL_MODELS='$(GATE_CELL_MODELS)' GATE_TIMEOUT=$(GATE_TIMEOUT)
GATE_CHECK = $(GATE_ENV) python3 $(ROOT)/scripts/gate_check.py
