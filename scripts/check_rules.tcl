# Rule report of the routed design

set failures 0
set checks 0

proc report {name count detail} {
  global failures checks
  incr checks
  puts "[expr {$count == 0 ? "PASS" : "FAIL"}] $name: $count $detail"
  if {$count != 0} { incr failures }
}

# Run one check, and count it as failed if it cannot run
proc check {name body} {
  global failures checks
  if {[catch {uplevel 1 $body} message]} {
    incr checks
    incr failures
    puts "FAIL $name: could not run: $message"
  }
}

proc give_up {message} {
  puts "FAIL setup: $message"
  exit 1
}

foreach variable {RULES_DEF PLATFORM_DIR MACRO_NAMES} {
  if {![info exists ::env($variable)]} { give_up "$variable is not set" }
}
if {![file readable $::env(RULES_DEF)]} { give_up "cannot read $::env(RULES_DEF)" }
set clock_ports [expr {[info exists ::env(RULES_CLOCK_PORTS)] ? $::env(RULES_CLOCK_PORTS) : "core_clk ring_clk"}]

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACRO_NAMES) { read_lef $platform/lef/$macro.lef }
puts "reading the routed design $::env(RULES_DEF)"
if {[catch {read_def $::env(RULES_DEF)} message]} { give_up "cannot load $::env(RULES_DEF): $message" }
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Layer boxes of a via placed at x y, as {layer xMin yMin xMax yMax}
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Wire segments and vias of a net, as {layer_names xMin yMin xMax yMax via}
proc net_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set point [$piece cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach box [via_boxes $via $x $y] { lappend shapes [list {*}$box 1] }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
      }
    }
  }
  return $shapes
}

# Clock trunks: clock nets that reach no clock pin of a register or macro. The tree is followed from the clock
# ports through buffers, inverters and clock gates, and every other load is a sink.
proc passes_clock {master} {
  regexp {^(BUF|INV|ICG|CKINV|CKBUF)} [$master getName]
}

check clock_trunks {
  set below {M1 M2 M3 M4}
  set trunks {}
  set nets {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} continue
    lappend nets [$bterm getNet]
  }
  if {![llength $nets]} { error "none of the clock ports $clock_ports is in the design" }
  set visited {}
  set leaves 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[passes_clock [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks == 0} { lappend trunks $net } else { incr leaves }
  }

  # A way into a cell pin may leave the trunk layers, so segments up to 0.5 um long are its pin access
  set longest_access [expr {round(0.5 * $dbu)}]
  set segments 0
  set examples {}
  set unrouted 0
  foreach net $trunks {
    set shapes [net_shapes $net]
    if {![llength $shapes] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2 via
      if {$via || $layer ni $below} continue
      if {max($x2 - $x1, $y2 - $y1) <= $longest_access} continue
      incr segments
      if {[llength $examples] < 3} { lappend examples "[$net getName] on $layer at ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}])" }
    }
  }
  report clock_trunks [expr {$segments + $unrouted}] \
    "faults: $segments segments below M5 and $unrouted unrouted nets among [llength $trunks] trunk nets ($leaves leaf nets)[expr {[llength $examples] ? ", such as [join $examples {; }]" : ""}]"
}

# Pin-dense cells: six or more signal pins need one free site on each side. Fill, tap and decap cells count as free.
proc signal_pins {master} {
  set pins 0
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} { incr pins }
  }
  return $pins
}

check padding {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  set dense 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set pins [signal_pins $master]
    if {$pins >= 6} { incr dense }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$pins >= 6}] [$inst getName]]
  }
  set crowded 0
  set examples {}
  dict for {y cells} $rows {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell left right is_dense name
      if {$previous ne ""} {
        lassign $previous before_left before_right before_dense before_name
        if {$left - $before_right < $site_width && ($is_dense || $before_dense)} {
          incr crowded
          if {[llength $examples] < 3} { lappend examples "$before_name and $name" }
        }
      }
      set previous $cell
    }
  }
  if {$dense == 0} { error "no cell with six or more signal pins" }
  report unpadded_cells $crowded \
    "cell pairs without a free site beside a pin-dense cell, of $dense such cells[expr {[llength $examples] ? ", such as [join $examples {; }]" : ""}]"
}

# Reserved M7 tracks: every third M7 track from the block origin carries no wire or via of the block
check reserved_tracks {
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} { error "no M7 tracks" }
  lassign [$grid getGridPatternX 0] origin count step
  set half [expr {[$m7 getWidth] / 2}]

  # Tracks of M7 that a box on M7 covers, counted from the origin
  proc reserved_hits {x1 x2 origin step half} {
    set first [expr {int(ceil(($x1 - $half - $origin) / double($step)))}]
    set last [expr {int(floor(($x2 + $half - $origin) / double($step)))}]
    set hits 0
    for {set track $first} {$track <= $last} {incr track} {
      set centre [expr {$origin + $track * $step}]
      if {$track % 3 == 0 && $x2 > $centre - $half && $x1 < $centre + $half} { incr hits }
    }
    return $hits
  }

  set signal 0
  set supply 0
  set examples {}
  foreach net [$block getNets] {
    foreach shape [net_shapes $net] {
      lassign $shape layer x1 y1 x2 y2 via
      if {$layer ne "M7"} continue
      if {[reserved_hits $x1 $x2 $origin $step $half]} {
        incr signal
        if {[llength $examples] < 3} { lappend examples "[$net getName] at x [expr {$x1 / double($dbu)}]" }
      }
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] x y
          set boxes [via_boxes $via $x $y]
        } else {
          set boxes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
        foreach piece $boxes {
          lassign $piece layer x1 y1 x2 y2
          if {$layer ne "M7"} continue
          if {[reserved_hits $x1 $x2 $origin $step $half]} { incr supply }
        }
      }
    }
  }
  report reserved_tracks [expr {$signal + $supply}] \
    "wires or vias on the [expr {($count + 2) / 3}] reserved M7 tracks, $signal of signal and clock nets, $supply of the supply[expr {[llength $examples] ? ", such as [join $examples {; }]" : ""}]"
}

puts "$checks checks, $failures failed"
exit [expr {$failures ? 1 : 0}]
