# Threshold recovery before legalization

source [file join [file dirname [info script]] rules.tcl]

# Give the spare slack of passing paths back as smaller and LVT cells
estimate_parasitics -placement
repair_timing -recover_power 100

# Hold the SLVT share of the cells under 28%: turn the SLVT cells with the most setup slack back to LVT.
# Timing repair swaps thresholds wherever a path fails, so the share follows the number of failing paths.
set share_aim 0.275
set db [ord::get_db]
set cells 0
set ranked {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {![string match *_ASAP7_75t_SL [$master getName]]} continue
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  lappend ranked [list $slack $inst]
}
set excess [expr {[llength $ranked] - int(floor($share_aim * $cells))}]
set turned 0
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  if {$turned >= $excess} break
  set inst [lindex $entry 1]
  set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr turned
}
utl::info FLW 951 "thresholds: [llength $ranked] SLVT of $cells cells, $turned turned to LVT, [format %.1f [expr {100.0 * ([llength $ranked] - $turned) / $cells}]]% left"
