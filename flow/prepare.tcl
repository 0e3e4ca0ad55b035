# Netlist preparation before the floorplan

# Bar the same cells as the later stages, since the floorplan step already resizes for timing
set_dont_use $::env(DONT_USE_CELLS)

# Swap the flops for scan flops, so that the core is sized with them
source [file join [file dirname [info script]] scan.tcl]
