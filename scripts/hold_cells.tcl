# Hold delay cells by endpoint

proc give_up {item message} {
  puts "FAIL $item: $message"
  exit 1
}

foreach variable {HOLD_SDC PLATFORM_DIR MACRO_NAMES} {
  if {![info exists ::env($variable)]} { give_up setup "$variable is not set" }
}
if {![info exists ::env(HOLD_DATABASE)] && ![info exists ::env(HOLD_DEF)]} { give_up setup "neither HOLD_DATABASE nor HOLD_DEF is set" }
set layout [expr {[info exists ::env(HOLD_DATABASE)] ? $::env(HOLD_DATABASE) : $::env(HOLD_DEF)}]
foreach file [list $layout $::env(HOLD_SDC)] {
  if {![file readable $file]} { give_up setup "cannot read $file" }
}

# Read the libraries of both corners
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

# Read the layout
puts "reading $layout"
if {[info exists ::env(HOLD_DATABASE)]} {
  if {[catch {read_db $layout} message]} { give_up setup "cannot load $layout: $message" }
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $::env(MACRO_NAMES) { read_lef $platform/lef/$macro.lef }
  if {[catch {read_def $layout} message]} { give_up setup "cannot load $layout: $message" }
}

# Time behind the built tree with the derates that hold repair saw
set ::clock_tree_built 1
if {[catch {read_sdc $::env(HOLD_SDC)} message]} { give_up setup "cannot read $::env(HOLD_SDC): $message" }
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(HOLD_EXTRACT)] && $::env(HOLD_EXTRACT)} {
  if {![info exists ::env(PNR_COMMANDS)]} { give_up setup "PNR_COMMANDS is not set" }
  source $::env(PNR_COMMANDS)
  if {[catch {extract_for_timing $platform/rcx_patterns.rules} message]} { give_up setup "cannot extract the wires: $message" }
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation match unannotated]} {
    give_up setup "no count of unannotated drivers after extraction"
  }
  set drivers [llength [get_nets *]]
  if {$unannotated > 0.01 * $drivers} {
    give_up setup "$unannotated of about $drivers drivers have no extracted wires"
  }
  puts "parasitics extracted from the routed wires, $unannotated drivers unannotated"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics estimated from the placement"
}

# Find the cells that hold repair inserted, which it names holdN
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_cells {}
set other_delay_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells $inst
  } elseif {[string match HB* $master]} {
    incr other_delay_cells
  }
}
if {![llength $hold_cells]} { give_up cells "no hold delay cells (holdN) in $layout" }
puts "classifying [llength $hold_cells] hold delay cells"

# Class of the endpoint of a hold path
proc endpoint_class {path} {
  set end [get_property $path endpoint]
  if {[$end is_top_level_port]} { return "" }
  set cell [get_cells -of_objects $end]
  set master [get_property $cell ref_name]
  if {$master in $::env(MACRO_NAMES)} { return sram_input }
  if {[string match SDFH* $master] && [get_property $end lib_pin_name] eq "SI"} { return scan_input }
  if {![llength [get_pins -quiet -of_objects $cell -filter is_clock]]} { return "" }
  if {[[get_property $path startpoint] is_top_level_port]} { return port_register }
  return register
}

# Classify each cell by the endpoint of the worst hold path through it. A cell that pads several endpoints is
# counted once, for that one.
set classes {scan_input sram_input port_register register}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
  set endpoints($class) {}
}
set unclassified {}
foreach inst $hold_cells {
  set name [$inst getName]
  set master [$inst getMaster]
  set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  set path [lindex [find_timing_paths -path_delay min -through $output] 0]
  if {![regexp {^(HB|BUF)} [$master getName]] || [llength $output] != 1} {
    lappend unclassified "$name (a [$master getName], not a buffer)"
    continue
  }
  if {$path eq ""} {
    lappend unclassified "$name (no hold path through it)"
    continue
  }
  set class [endpoint_class $path]
  if {$class eq ""} {
    lappend unclassified "$name (ends at [get_full_name [get_property $path endpoint]])"
    continue
  }
  incr count($class)
  set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set end [get_property $path endpoint]
  dict set endpoints($class) [get_full_name $end] $end
}
if {[llength $unclassified]} {
  give_up classify "[llength $unclassified] of [llength $hold_cells] cells fit no class, first [lindex $unclassified 0]"
}

# Worst hold slack at a set of pins at one corner
proc worst_hold {pins corner} {
  if {![llength $pins]} { return "" }
  set slacks [lmap path [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count 1] {
    sta::time_sta_ui [$path slack]
  }]
  expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}
}

proc slack_text {slack} {
  expr {$slack eq "" ? "none" : [format %.1f $slack]}
}

# Print the table and one line per class
set total_cells 0
set total_area 0.0
puts ""
puts [format "%-14s %7s %10s %10s %12s %12s" class cells "area um2" endpoints "worst FF ps" "worst SS ps"]
foreach class $classes {
  set pins [dict values $endpoints($class)]
  set fast($class) [slack_text [worst_hold $pins fast]]
  set slow($class) [slack_text [worst_hold $pins slow]]
  puts [format "%-14s %7d %10.1f %10d %12s %12s" $class $count($class) $area($class) [dict size $endpoints($class)] \
    $fast($class) $slow($class)]
  incr total_cells $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
puts [format "%-14s %7d %10.1f" total $total_cells $total_area]
puts ""
foreach class $classes {
  puts [format "hold_class %s cells %d area_um2 %.1f endpoints %d worst_ff_ps %s worst_ss_ps %s" \
    $class $count($class) $area($class) [dict size $endpoints($class)] $fast($class) $slow($class)]
}
puts [format "hold_total cells %d area_um2 %.1f other_delay_cells %d" $total_cells $total_area $other_delay_cells]

# Report every macro data input, padded or not
set macro_inputs {}
foreach macro $::env(MACRO_NAMES) {
  foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![string match *clk [get_property $pin lib_pin_name]]} { lappend macro_inputs $pin }
    }
  }
}
puts [format "macro_inputs pins %d worst_ff_ps %s worst_ss_ps %s" [llength $macro_inputs] \
  [slack_text [worst_hold $macro_inputs fast]] [slack_text [worst_hold $macro_inputs slow]]]
