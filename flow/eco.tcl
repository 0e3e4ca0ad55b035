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
# on. A clock gate sits high in the tree, so its enable has the least time of all, from a port or a register:
# it is clocked later only where every cell behind it, reached through the tree's buffers and inverters,
# launches with room, since its clock times them all.
# Every cell so clocked stays within 30 ps of its clock's mean register arrival, 5 ps inside the sign-off bar
# for registers on port paths (5% of the period, 35.45 ps), and is clocked later once at most.
# The step is what one buffer adds at SS, rounded up.
set late_clock_buffer BUFx2_ASAP7_75t_SL
set late_clock_room 50.0
set late_clock_step 20.0
set late_clock_window 30.0
set late_clocked 0

# The mean late arrival of a clock at its registers' clock pins
proc mean_arrival {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne ""} { lappend times $time }
  }
  expr {[llength $times] ? [tcl::mathop::+ {*}$times] / double([llength $times]) : 0.0}
}

# The latest clock arrival among the cells, and whether any of them is clocked later already
proc latest_clock {cells} {
  set latest -1e30
  set late 0
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      set time [get_property $pin arrival_max_rise]
      if {$time ne "" && $time > $latest} { set latest $time }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[string match *_late_clock* [get_full_name [get_cells -of_objects $driver]]]} { set late 1 }
      }
    }
  }
  list $latest $late
}

# The cells that a clock gate's output clocks, through the buffers and inverters of its tree
proc gated_cells {gate} {
  set cells {}
  set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend cells $cell
      }
    }
  }
  return $cells
}

# The worst setup slack of the paths that the cells launch
proc launch_slack {cells} {
  set worst 1e30
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set register [get_cells -of_objects [get_property $path endpoint]]
  set clock_pin [get_pins -of_objects $register -filter "is_clock"]
  if {[string match ICG* [get_property $register ref_name]]} {
    set clocked [gated_cells $register]
  } elseif {[llength [get_ports -quiet $start]]} {
    set clocked [list $register]
  } else {
    continue
  }
  set room [launch_slack $clocked]
  if {[llength $clock_pin] != 1 || $room < $late_clock_room} continue
  set clock [get_full_name [get_property $path endpoint_clock]]
  if {![info exists mean_arrivals($clock)]} { set mean_arrivals($clock) [mean_arrival $clock] }
  lassign [latest_clock [concat [list $register] $clocked]] latest already_late
  if {$already_late || $latest + $late_clock_step - $mean_arrivals($clock) > $late_clock_window} {
    utl::info FLW 964 "eco: [get_full_name $register] left, setup slack [format %.1f [get_property $path slack]] from $start,\
 [expr {$already_late ? "clocked later already" : "latest clock [format %.1f $latest] against a mean of [format %.1f $mean_arrivals($clock)]"}]"
    continue
  }
  lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set name [string map {. _ $ _ [ _ ] _} [get_full_name $register]]_late_clock
  insert_buffer -buffer_cell $late_clock_buffer -load_pins $clock_pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name $name
  incr late_clocked
  utl::info FLW 963 "eco: [get_full_name $register] clocked later, setup slack [format %.1f [get_property $path slack]] from $start,\
 [llength $clocked] cells clocked behind it, launch slack [format %.1f $room], latest clock [format %.1f $latest]\
 against a mean of [format %.1f $mean_arrivals($clock)]"
}

# Repair setup, then hold at both corners
global_route -start_incremental
# The core's size is fixed by the starting utilization and has room, so cell area counts for little here:
# the repair may spend more of it on the last picoseconds, and aims a little past zero for the difference
# between the flow's extraction and sign-off's
price_period $::env(ECO_AREA_PER_PERIOD)
repair_timing -setup -repair_tns 0 -max_passes 10 -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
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
