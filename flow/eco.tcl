# Timing ECO on the routed design

# One round reads ECO_INPUT and writes ECO_OUTPUT, both in the results folder: the filled route, then the
# round before
source $::env(SCRIPTS_DIR)/load.tcl
set eco_input [expr {[env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "5_3_fillcell.odb"}]
set eco_output [expr {[env_var_exists_and_non_empty ECO_OUTPUT] ? $::env(ECO_OUTPUT) : "5_route.odb"}]
load_design $eco_input 5_route.sdc
source [file join [file dirname [info script]] rules.tcl]
source $::env(PNR_COMMANDS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Time on the sign-off parasitics of each corner where they are given, else on a fresh extraction
if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
} else {
  extract_for_timing $::env(RCX_RULES)
}

# Count the port budgets from the mean clock arrival of the routed tree, as sign-off does. The stage's SDC keeps
# the reference register chosen after the clock tree, whose arrival routing has moved by up to 10 ps.
set ::clock_tree_built 1
source $::env(STPW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note each cell's master and place, and each net's pins, to find what the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair setup, then hold at both corners where it is missed, then the design rules
global_route -start_incremental
# The outline is fixed and has room, so cell area counts for little here:
# the repair may spend more of it on the last picoseconds, and aims a little past zero for the difference
# between the flow's extraction and sign-off's
price_period $::env(ECO_AREA_PER_PERIOD)
repair_timing -setup -repair_tns 0 -max_passes 10 -setup_margin $::env(ECO_SETUP_MARGIN)
repair_hold $::env(ECO_HOLD_MARGIN)
# A hold buffer can stand far from the pin that it pads, and the hold repair leaves its slew unchecked: repair
# the slew, capacitance and fanout limits on what the round left, with a margin for sign-off's extraction
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
# Hold buffers load the paths that they lengthen: repair setup once more on what they left
repair_timing -setup -repair_tns 0 -max_passes 10 -setup_margin $::env(ECO_SETUP_MARGIN)

# Legalize with only new and resized cells free to move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Destroy the wires of every net whose pins changed or moved, so that the router lays them anew
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
  dict set touched $name $net
}
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
destroy_wires [dict values $touched]
utl::info FLW 961 "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, [dict size $touched] nets to route again"

# Fill the rows ahead of the route, as the route stage does, and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the touched nets. A pin without an access point (DRT-1231) can stop the route on a net that was not
# touched, so destroy the wires of the nets that it names and route once more.
set route_args [list -output_drc $::env(REPORTS_DIR)/[file rootname $eco_output]_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  set blocked {}
  foreach {match inst_name pin_name} [regexp -all -inline {([^\s/]+)/([^\s/]+)} $message] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend blocked [$iterm getNet] }
  }
  utl::warn FLW 962 "eco: route stopped without pin access, [llength $blocked] nets routed again"
  destroy_wires $blocked
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/[file rootname $eco_output]_antennas.log
source [file join [file dirname [info script]] route_wiring.tcl]

orfs_write_db $::env(RESULTS_DIR)/$eco_output

# Time the result on a fresh extraction
extract_for_timing $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
