# Timing and cell report of a placed database

set platform $::env(PLATFORM_DIR)
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*] {
  read_liberty $library
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(REPORT_DATABASE)
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Summary
puts "setup wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.0f [sta::total_negative_slack -max]] ps"
puts "hold worst [format %.1f [sta::worst_slack -min]] ps"

# Cells, area and thresholds
set cells 0
set slvt 0
set area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "cells %d, area %.0f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]

# Worst endpoints, one path each
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -format end -digits 1
foreach path [find_timing_paths -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set points [$path points]
  set start [get_full_name [[lindex $points 0] pin]]
  set end [get_full_name [[lindex $points end] pin]]
  set depth [expr {([llength $points] - 1) / 2}]
  puts [format "%8.1f  depth %2d  %s -> %s" [sta::time_sta_ui [$path slack]] $depth $start $end]
}
