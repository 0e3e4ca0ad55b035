# Technology rules of the block

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

# Reserve every third M7 track, counted from the block origin, for the top level's routes.
# Each reserved track gets an obstruction of one wire width along the whole die. Run once per database.
set m7 [$tech findLayer M7]
set reserved_count 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} { incr reserved_count }
}
if {$reserved_count == 0} {
  set die [$block getDieArea]
  set half_width [expr {[$m7 getWidth] / 2}]
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
  for {set track 0} {$track < $count} {incr track 3} {
    set x [expr {$origin + $track * $step}]
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved_count
  }
  utl::info FLW 931 "rules: $reserved_count reserved M7 tracks blocked"
}

# Pad every standard cell with six or more signal pins by one site on each side
set dense_masters {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {![$master isCore]} continue
    set signal_pins 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {$signal_pins >= 6} { lappend dense_masters [$master getName] }
  }
}
set_placement_padding -masters $dense_masters -left 1 -right 1
utl::info FLW 932 "rules: [llength $dense_masters] masters with six or more signal pins padded"

# Route clock nets above the last branch to the sinks on M5 to M7 only
set_routing_layers -clock M5-M7
