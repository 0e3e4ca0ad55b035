# Repair after the clock tree

# Count the port budgets from the mean clock arrival at the registers of the built tree
set ::clock_tree_built 1
source $::env(STPW_SDC)
estimate_parasitics -placement

# Free the hold delay cells, which the platform's bar on weak cells also takes away
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Repair the worst setup paths for a few passes, then hold at both corners with margin
repair_timing -setup -repair_tns 0 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency
