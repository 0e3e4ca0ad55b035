# stpw layout settings

STPW_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
include $(STPW_ROOT)/tools/tools.mk

# Design
export DESIGN_NAME = stpw
export DESIGN_NICKNAME = stpw
export PLATFORM = asap7
export VERILOG_FILES = $(STPW_ROOT)/build/flow/synth/stpw.v
export SDC_FILE = $(STPW_ROOT)/constraints/stpw_func.sdc

# Tools
export OPENROAD_EXE = $(PNR_EXE)
export NUM_CORES = $(PNR_THREADS)

# Libraries: slow corner, LVT with SLVT beside it, and the fast corner for hold
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
MACRO_NAMES = fakeram7_64x256 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Free the scan flops and clock gates for sizing, and keep the platform's other bars.
# The platform assigns this list after this file, so the setting is an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*

# Floorplan. The outline is fixed: 62% starting utilization of the frozen RTL's first layout in a 1.3:1 core,
# 2 um inside the die and snapped to the rows, so that a later netlist no longer moves it.
export DIE_AREA = 0 0 241.244 312.417
export CORE_AREA = 2.052 2.160 239.220 310.230
export PRE_FLOORPLAN_TCL = $(STPW_ROOT)/flow/prepare.tcl
export SCAN_EXCLUDE = *_sync.stage*
export FOOTPRINT_TCL = $(STPW_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(STPW_ROOT)/flow/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(STPW_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(STPW_ROOT)/flow/pdn_vias.tcl
export REMOVE_ABC_BUFFERS = 0

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(STPW_ROOT)/flow/place.tcl
export POST_GLOBAL_PLACE_TCL = $(STPW_ROOT)/flow/stitch.tcl
export PRE_RESIZE_TCL = $(STPW_ROOT)/flow/place.tcl
export PRE_DETAIL_PLACE_TCL = $(STPW_ROOT)/flow/recover.tcl

# Routing layers: signals on M2 to M7, clock trunks on M5 to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# Clock tree: the builder's options are in the tools' include
export PRE_CTS_TCL = $(STPW_ROOT)/flow/clock_tree.tcl
export POST_CTS_TCL = $(STPW_ROOT)/flow/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export STPW_SDC = $(STPW_ROOT)/constraints/stpw_func.sdc
export HOLD_SLACK_MARGIN = 10

# Global routing. Setup repair there is left out while the misses are logic depth in the RTL, which no
# repair of wires can close.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(STPW_ROOT)/flow/route.tcl
export POST_DETAIL_ROUTE_TCL = $(STPW_ROOT)/flow/route_wiring.tcl

# Stop the router after ROUTE_TIME_LIMIT seconds, with the violations left, where make is given one
ifneq ($(ROUTE_TIME_LIMIT),)
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 5 -droute_time_limit $(ROUTE_TIME_LIMIT)
endif

# Timing ECO on the routed wires. Its hold margin covers the 3 to 4 ps by which the flow's extraction read the
# worst hold better than the sign-off parasitics did (4.4 against 1.3 ps at FF in r47, +2.2 against -1.4 ps at
# the host inputs of the 2.1 layout in r57), and the earlier reference pin of the port budgets once the spare
# flops join the clock tree (5 ps less hold at the host inputs, r55), and pads far fewer endpoints than the
# tree's margin.
export ECO_HOLD_MARGIN = 16
# Percent of the slew and capacitance limits that the ECO's design rule repair keeps in hand
export ECO_SLEW_MARGIN = 10
# Setup margin of the ECO repair (ps), and the percent of cell area that one percent of the period is worth to it
export ECO_SETUP_MARGIN = 8
export ECO_AREA_PER_PERIOD = 20

# Finishing
export PRE_FINAL_REPORT_TCL = $(STPW_ROOT)/flow/final.tcl

# The fakeregfile macros have no layout in the kit, like the fakerams
export GDS_ALLOW_EMPTY = fake.*
