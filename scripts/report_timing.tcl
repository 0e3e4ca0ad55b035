# Timing and cell report of a placed or clock-tree database

set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_*.lib*] {
    read_liberty -corner $corner $library
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(REPORT_DATABASE)

# Behind a clock tree, count the port budgets from the mean arrival and propagate the clocks
set tree [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]
set ::clock_tree_built $tree
read_sdc $::env(REPORT_SDC)

source $platform/setRC.tcl
if {$tree} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
if {[info exists ::env(REPORT_EXTRACT)]} {
  source $::env(PNR_COMMANDS)
  extract_for_timing $platform/rcx_patterns.rules

  # Stop unless nearly every routed net of a sample carries extracted wire capacitance. A database without
  # routed wires extracts without error, and its slack, on the pins alone, would read as a routed one.
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [regexp {[][\\*?]} [$net getName]]} continue
    lappend routed [$net getName]
  }
  set step [expr {max(1, [llength $routed] / 200)}]
  set sampled 0
  set bare 0
  for {set at 0} {$at < [llength $routed]} {incr at $step} {
    with_output_to_variable text { report_net [get_nets [lindex $routed $at]] }
    incr sampled
    if {![regexp {Wire capacitance: ([\d.]+)} $text match wire] || $wire == 0} { incr bare }
  }
  puts "extraction: $bare of $sampled routed nets sampled without wire capacitance"
  if {$sampled == 0 || $bare > 0.01 * $sampled} {
    puts "extraction: too few routed wires reach the timer, so no slack is reported"
    exit 1
  }
} else {
  estimate_parasitics -placement
}

# Behind a clock tree, read the constraints again on these parasitics, so that the port budgets count from the
# mean clock arrival of the wires timed, as sign-off does. Taken before, on bare pins, the reference register
# was off the routed mean by up to 8 ps (the layout of 2.2, run r59).
if {$tree} {
  read_sdc $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]
}

# Summary
puts "setup wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.0f [sta::total_negative_slack -max]] ps"
foreach corner {slow fast} {
  set slacks [lmap path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {sta::time_sta_ui [$path slack]}]
  puts "hold worst $corner [format %.1f [tcl::mathfunc::min {*}$slacks]] ps"
}
puts "hold worst [format %.1f [sta::worst_slack -min]] ps"

# Cells, area and thresholds, without taps, fill and decaps
set cells 0
set slvt 0
set hold_cells 0
set area 0.0
set macro_area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match HB* [$master getName]]} { incr hold_cells }
  set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
puts [format "cells %d, area %.0f um2, SLVT %.1f%%, hold delay cells %d" $cells $area [expr {100.0 * $slvt / $cells}] $hold_cells]
puts [format "utilization %.1f%% of the %.0f um2 core, with %.0f um2 of macros" [expr {100 * ($area + $macro_area) / $core_area}] $core_area $macro_area]

# Worst endpoints, one path each
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -format end -digits 1
foreach path [find_timing_paths -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set points [$path points]
  set start [get_full_name [[lindex $points 0] pin]]
  set end [get_full_name [[lindex $points end] pin]]
  set depth [expr {([llength $points] - 1) / 2}]
  puts [format "%8.1f  depth %2d  %s -> %s" [sta::time_sta_ui [$path slack]] $depth $start $end]
}
