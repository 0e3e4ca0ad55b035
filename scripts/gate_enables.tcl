# Clock gate enables and the ports that reach them

set platform $::env(PLATFORM_DIR)
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*] {
  read_liberty $library
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(GATE_NETLIST)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_verilog $::env(GATE_NETLIST)
  link_design $::env(GATE_TOP)
} else {
  read_db $::env(GATE_DATABASE)
}

# Behind a clock tree, count the port budgets from the mean clock arrival and propagate the clocks
set tree [expr {[info exists ::env(GATE_TREE)] && $::env(GATE_TREE)}]
set ::clock_tree_built $tree
read_sdc $::env(GATE_SDC)
if {$tree} {
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set test_ports {scan_en test_mode}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $test_ports && $name ni $clock_ports} { lappend data_inputs $port }
}
puts "[llength $data_inputs] data input ports, test ports $test_ports left out"

# Worst setup path into each enable
set block [ord::get_db_block]
set gates [get_cells -filter "ref_name =~ ICG*" *]
if {![llength $gates]} {
  puts "FAIL no clock gates found"
  exit 1
}
set enables {}
puts [format "%-60s %9s %9s  %s" gate registers "slack ps" "worst path from"]
foreach gate $gates {
  set name [get_full_name $gate]
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  lappend enables $enable
  set registers 0
  set output [[[$block findInst $name] findITerm GCLK] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr registers }
    }
  }
  set paths [find_timing_paths -to $enable -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts [format "%-60s %9d %9s  %s" $name $registers - unconstrained]
    continue
  }
  set path [lindex $paths 0]
  set start [[lindex [$path points] 0] pin]
  puts [format "%-60s %9d %9.1f  %s" $name $registers [sta::time_sta_ui [$path slack]] [get_full_name $start]]
}

# Enables that any data input port reaches, whatever the worst path
set fed [dict create]
foreach path [find_timing_paths -from $data_inputs -to $enables -path_delay max -group_path_count [expr {10 * [llength $enables]}] \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set points [$path points]
  set end [get_full_name [[lindex $points end] pin]]
  if {[dict exists $fed $end]} continue
  dict set fed $end [format "port_fed %-60s %9.1f  from %s" $end [sta::time_sta_ui [$path slack]] [get_full_name [[lindex $points 0] pin]]]
}
foreach end [lsort [dict keys $fed]] { puts [dict get $fed $end] }
puts "gates [llength $gates], enables reached from data input ports [dict size $fed]"
if {[dict size $fed]} {
  puts "FAIL a data input port reaches a clock gate enable"
  exit 1
}
puts "PASS no data input port reaches a clock gate enable"
