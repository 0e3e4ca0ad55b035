# Repair after the clock tree

# Restitch the scan chains so that each link stays under one leaf of the tree where it can
source [file join [file dirname [info script]] restitch.tcl]

# Count the port budgets from the mean clock arrival at the registers of the built tree
set ::clock_tree_built 1
source $::env(STPW_SDC)
source $::env(PNR_COMMANDS)
estimate_parasitics -placement

# Free the hold delay cells, which the platform's bar on weak cells also takes away
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Keep the buffer or inverter that placement put behind each input port. Setup repair would otherwise fold
# it into the logic of a tight port path, and sign-off wants a buffer at every port.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}

# Repair the worst setup paths for a few passes, then hold at both corners with margin, only where it is missed
repair_timing -setup -repair_tns 0 -max_passes 10
repair_hold $::env(HOLD_SLACK_MARGIN)
# Hold buffers on the input ports lengthen their setup paths: repair setup once more on what they left
repair_timing -setup -repair_tns 0 -max_passes 10

# Delay each reset port at the clear pins of its synchronizer. In shift mode the tester drives the reset as data
# of its own clock and removal is checked there, while the functional constraints that the repair reads leave
# the asynchronous assertion untimed for hold.
foreach sync {u_core_reset u_ring_reset} {
  set clear_pins [get_pins -of_objects [get_cells $sync.async_stage*] -filter "lib_pin_name == RESETN"]
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $clear_pins -buffer_name ${sync}_removal_delay -net_name ${sync}_removal_delay
}
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency
