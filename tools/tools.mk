# Tools of the stpw build

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis
SYNTH_EXE ?= gatesyn
export SYNTH_THREADS ?= 8
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)
# Print the cell count and timing estimate of a synthesis log
SYNTH_SUMMARY = grep -E "FLOW-040|PROOF-001"

# Place and route, run by the ORFS makefile in place of openroad
PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8

export PNR_COMMANDS := $(TOOLS_DIR)/pnr.tcl

# Clock tree options: skew bounded below the 60 ps target, which leaves room for routing
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_inverters -max_skew 40
