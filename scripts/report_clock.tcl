# Clock tree report

set skew_limit 60.0
set insertion_limit 380.0
set failures 0
set checks 0

proc report {name passed detail} {
  global failures checks
  incr checks
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} { incr failures }
}

proc give_up {message} {
  puts "FAIL setup: $message"
  exit 1
}

foreach variable {CLOCK_SDC PLATFORM_DIR MACRO_NAMES PNR_COMMANDS} {
  if {![info exists ::env($variable)]} { give_up "$variable is not set" }
}
source $::env(PNR_COMMANDS)
if {![info exists ::env(CLOCK_DATABASE)] && ![info exists ::env(CLOCK_DEF)]} { give_up "neither CLOCK_DATABASE nor CLOCK_DEF is set" }
set layout [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : $::env(CLOCK_DEF)}]
foreach file [list $layout $::env(CLOCK_SDC)] {
  if {![file readable $file]} { give_up "cannot read $file" }
}

# Libraries of both corners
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

# Layout
puts "reading $layout"
if {[info exists ::env(CLOCK_DATABASE)]} {
  if {[catch {read_db $layout} message]} { give_up "cannot load $layout: $message" }
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $::env(MACRO_NAMES) { read_lef $platform/lef/$macro.lef }
  if {[catch {read_def $layout} message]} { give_up "cannot load $layout: $message" }
}

# Constraints with the tree built. The tree is judged without the on-chip variation derates, which would
# count the same buffer early on one branch and late on the other.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} { give_up "cannot read $::env(CLOCK_SDC): $message" }
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells [lmap macro $::env(MACRO_NAMES) {string cat */$macro}]]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells [lmap macro $::env(MACRO_NAMES) {string cat */$macro}]]

# Parasitics: extracted if given, else estimated from the placement with clock wires on M5
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF_SLOW)] && [info exists ::env(CLOCK_SPEF_FAST)]} {
  read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
  read_spef -corner fast $::env(CLOCK_SPEF_FAST)
  set parasitics "extracted"
} elseif {[info exists ::env(CLOCK_EXTRACT)]} {
  # The extraction must reach the timer, or the timer sees the pins' capacitance alone: nearly every routed net
  # of a sample must carry extracted wire capacitance. Outputs on no net, such as those of spare cells, have no
  # wire to extract and are not sampled.
  if {[catch {extract_for_timing $platform/rcx_patterns.rules} message]} { give_up "cannot extract the wires: $message" }
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [regexp {[][\\*?]} [$net getName]]} continue
    lappend routed [$net getName]
  }
  if {![llength $routed]} { give_up "no routed nets to extract, so the timer would see pins alone" }
  set step [expr {max(1, [llength $routed] / 200)}]
  set sampled 0
  set bare 0
  for {set at 0} {$at < [llength $routed]} {incr at $step} {
    with_output_to_variable text { report_net [get_nets [lindex $routed $at]] }
    if {![regexp {Wire capacitance: ([\d.]+)} $text match wire]} { give_up "no wire capacitance for net [lindex $routed $at]" }
    incr sampled
    if {$wire == 0} { incr bare }
  }
  if {$bare > 0.01 * $sampled} {
    give_up "$bare of $sampled routed nets sampled have no extracted wire capacitance, so the timer would see pins alone"
  }
  set parasitics "extracted from the routed wires"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "parasitics $parasitics"

# Late arrival of the rising edge at a clock pin, at one corner
proc arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

# Registers and macros of the core clock
set flops {}
set macros {}
set clock [get_clocks core_clk]
if {[llength $clock] == 0} { give_up "no clock core_clk in $::env(CLOCK_SDC)" }
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni $::env(MACRO_NAMES)} { lappend flops $pin }
}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni $::env(MACRO_NAMES)} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[arrival $pin slow core_clk] ne "" && [string match *clk [get_property $pin lib_pin_name]]} { lappend macros $pin }
  }
}
if {[llength $flops] == 0} { give_up "no register on core_clk" }
puts "core_clk: [llength $flops] register clock pins, [llength $macros] macro clock pins"

foreach corner {slow fast} {
  set times {}
  set unclocked 0
  foreach pin $flops {
    set time [arrival $pin $corner core_clk]
    if {$time eq ""} { incr unclocked; continue }
    lappend times $time
  }
  if {![llength $times]} { give_up "no clock arrival at the registers at the $corner corner" }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$latest - $earliest}]
  report "skew_$corner" [expr {$skew <= $skew_limit && $unclocked == 0}] \
    [format "%.1f ps between the registers (%.1f to %.1f ps), limit %.0f ps, %d registers without arrival" \
      $skew $earliest $latest $skew_limit $unclocked]
  report "insertion_$corner" [expr {$latest <= $insertion_limit}] \
    [format "%.1f ps at the latest register, mean %.1f ps, limit %.0f ps" $latest $mean $insertion_limit]

  # Macro offset, for the record: how much earlier each macro is clocked than the mean register
  set offsets {}
  foreach pin $macros {
    set time [arrival $pin $corner core_clk]
    if {$time ne ""} { lappend offsets [expr {$mean - $time}] }
  }
  if {[llength $offsets]} {
    puts [format "macro offset at the %s corner: %.1f to %.1f ps ahead of the mean register, %d of %d macro clock pins" \
      $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets] [llength $macros]]
  } else {
    puts "macro offset at the $corner corner: no macro clock pin with an arrival"
  }
}

puts "$checks checks, $failures failed"
exit [expr {$failures ? 1 : 0}]
