# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] rules.tcl]
source $::env(PNR_COMMANDS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Time on the sign-off parasitics of each corner where they are given, else on a fresh extraction
if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
} else {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}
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

# Clock a register later where its setup misses on a path from an input port and the paths that it launches
# have room. The port budget fixes when such a path starts, which leaves the repair too little logic to work
# on. Clock gates are left alone, since their clock times every register behind them.
set late_clock_buffer BUFx2_ASAP7_75t_SL
set late_clocked 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  if {![llength [get_ports -quiet $start]]} continue
  set register [get_cells -of_objects [get_property $path endpoint]]
  if {[string match ICG* [get_property $register ref_name]]} continue
  set clock_pin [get_pins -of_objects $register -filter "is_clock"]
  set launch_slack [get_property [get_pins -of_objects $register -filter "direction == output"] slack_max]
  if {[llength $clock_pin] != 1 || $launch_slack < 50} continue
  lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set name [string map {. _ $ _ [ _ ] _} [get_full_name $register]]_late_clock
  insert_buffer -buffer_cell $late_clock_buffer -load_pins $clock_pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name $name
  incr late_clocked
  utl::info FLW 963 "eco: [get_full_name $register] clocked later, setup slack [format %.1f [get_property $path slack]] from $start, launch slack [format %.1f $launch_slack]"
}

# Repair setup, then hold at both corners
global_route -start_incremental
repair_timing -setup -repair_tns 0 -max_passes 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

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
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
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
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
source [file join [file dirname [info script]] route_wiring.tcl]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Time the result on a fresh extraction
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
