# ECO 1: event counters cleared by a ring write

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
source $::env(PNR_COMMANDS)
source [file join [file dirname [info script]] .. tools eco_commands.tcl]
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Note each cell, the pins of each net and the wires of each net, to report what the ECO changed
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc wire_state {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
  list [$wire getLength] [$wire length] [$wire count]
}

proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
set wires_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
  dict set wires_before [$net getName] [wire_state $net]
}

# Edit, place and route. Where the router moves a wire of 1.0 to make way, take the attempt back and keep the
# new cells out of the rows that the moved wire crosses.
set crowded {}
for {set attempt 1} {1} {incr attempt} {
  open_attempt
  source [file join [file dirname [info script]] eco1_edit.tcl]
  if {![llength $moved_nets] || $attempt == 4} break
  utl::info FLW 978 "eco: attempt $attempt moved [llength $moved_nets] nets of 1.0: [join [lmap net $moved_nets { $net getName }] { }]"
  foreach net $moved_nets {
    set box [[$net getWire] getBBox]
    lappend crowded [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
  }
  undo_attempt
}
keep_attempt
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Report the change against 1.0
set added 0
set removed 0
set resized 0
set moved 0
set kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    dict incr kinds [expr {[is_fill $inst] ? "fill" : "logic"}]
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [[$inst getMaster] getName]} { incr resized }
  if {[lrange $before 1 end] ne [lrange [cell_state $inst] 1 end]} { incr moved }
}
set present {}
foreach inst [$block getInsts] { dict set present [$inst getName] 1 }
set removed_logic 0
dict for {name state} $cells_before {
  if {[dict exists $present $name]} continue
  incr removed
  set master [$db findMaster [lindex $state 0]]
  if {[$master getType] ne "CORE_SPACER"} { incr removed_logic }
}
set rerouted 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_state $net]} {
    incr rerouted
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { incr unrouted }
}
set faults [wiring_faults]
if {[llength $moved_nets]} { utl::info FLW 977 "eco: nets of 1.0 that the router moved to make way: [join [lmap net $moved_nets { $net getName }] { }]" }
utl::info FLW 973 "eco: cells added $added ([dict get $kinds logic] logic, [expr {[dict exists $kinds fill] ? [dict get $kinds fill] : 0}] fill), removed $removed ($removed_logic logic), resized $resized, moved $moved; nets rerouted $rerouted"

# Time the result on a fresh extraction
extract_for_timing $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_check_types -max_slew -max_capacitance -violators

# Fail on a result that the plan does not allow
set failures {}
if {[dict get $kinds logic] != 147} { lappend failures "[dict get $kinds logic] logic cells added, 147 planned" }
if {$removed_logic || $resized || $moved} { lappend failures "cells of 1.0 removed, resized or moved" }
set moved_clocks [lmap net $moved_nets { if {[$net getSigType] ne "CLOCK"} continue; $net getName }]
if {[llength $moved_clocks]} { lappend failures "the router moved clock nets: [join $moved_clocks { }]" }
if {$unrouted || $faults} { lappend failures "$unrouted nets without wires and $faults wiring faults" }
if {$setup < 0 || $hold < 0} { lappend failures "slack below 0 on the flow's extraction" }
foreach failure $failures { utl::warn FLW 975 "eco: $failure" }
if {[llength $failures]} { error "eco: the check of the result failed" }
utl::info FLW 976 "eco: the check of the result passed"
