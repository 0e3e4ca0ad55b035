# Abstract of the routed block

foreach variable {VIEWS_DATABASE VIEWS_LEF} {
  if {![info exists ::env($variable)]} { error "views_lef: $variable is not set" }
}
read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc rect {box} {
  return "        RECT [microns [lindex $box 0]] [microns [lindex $box 1]] [microns [lindex $box 2]] [microns [lindex $box 3]] ;"
}

# Reserved M7 tracks: every third track from the block origin. Each stays open for a top wire of the layer's
# width at its spacing.
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
set half [expr {[$m7 getWidth] / 2}]
set open_half [expr {$half + [$m7 getSpacing]}]
set centres {}
for {set track 0} {$track < $count} {incr track 3} {
  lappend centres [expr {$origin + $track * $step}]
}

# M7 boxes of a via at x y
proc via_boxes {via x y layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $layer} continue
    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] [expr {min([$box getDX], [$box getDY])}]]
  }
  return $boxes
}

# Collect the block's own M7 boxes as {xMin xMax width}
set boxes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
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
          lappend boxes {*}[via_boxes $via [$point getX] [$point getY] $m7]
        } elseif {[$shape getTechLayer] eq $m7} {
          lappend boxes [list [$shape xMin] [$shape xMax] [expr {min([$shape getDX], [$shape getDY])}]]
        }
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        lappend boxes {*}[via_boxes $via $x $y $m7]
      } elseif {[$box getTechLayer] eq $m7} {
        lappend boxes [list [$box xMin] [$box xMax] [expr {min([$box getDX], [$box getDY])}]]
      }
    }
  }
}

# Stop where a box of the block comes nearer a reserved track than its spacing to a top wire there allows.
# The spacing grows with the box's width.
set faults {}
set nearest ""
set reach [expr {$half + 3 * [$m7 getSpacing]}]
foreach box $boxes {
  lassign $box x1 x2 width
  set spacing [$m7 getSpacing $width 0]
  set first [expr {max(0, int(ceil(($x1 - $reach - $origin) / double(3 * $step))))}]
  set last [expr {min([llength $centres] - 1, int(floor(($x2 + $reach - $origin) / double(3 * $step))))}]
  for {set index $first} {$index <= $last} {incr index} {
    set centre [lindex $centres $index]
    set gap [expr {max($x1 - $centre, $centre - $x2) - $half}]
    if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
    if {$gap < $spacing} { lappend faults "x [microns $x1] to [microns $x2], [microns $gap] um from the track at [microns $centre]" }
  }
}
if {[llength $faults]} {
  error "views_lef: [llength $faults] M7 boxes of the block lie within spacing of a reserved track, such as [join [lrange $faults 0 2] {; }]"
}
puts "views_lef: [llength $boxes] M7 boxes of the block clear the [llength $centres] reserved tracks, the nearest by [microns $nearest] um"

# Obstructions: M1 to M6 over the whole die, M7 between the open strips of the reserved tracks
set obstruction [list "  OBS"]
set whole [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach name {M1 M2 M3 M4 M5 M6} {
  lappend obstruction "      LAYER $name ;" [rect $whole]
}
lappend obstruction "      LAYER M7 ;"
set left [$die xMin]
foreach centre $centres {
  if {$centre - $open_half > $left} {
    lappend obstruction [rect [list $left [$die yMin] [expr {$centre - $open_half}] [$die yMax]]]
  }
  set left [expr {$centre + $open_half}]
}
if {$left < [$die xMax]} {
  lappend obstruction [rect [list $left [$die yMin] [$die xMax] [$die yMax]]]
}
lappend obstruction "  END"

# Supply pins: the M9 pins and the M8 straps under them
proc supply_pin {net_name use} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "views_lef: no net $net_name" }
  set lines [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
  foreach layer {M8 M9} {
    set shapes {}
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $shapes]} { error "views_lef: $net_name has no strap on $layer" }
    set shapes [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique $shapes]]]
    lappend lines "      LAYER $layer ;" {*}[lmap box $shapes {rect $box}]
  }
  lappend lines "    END" "  END $net_name"
  return $lines
}

# Abstract with its signal pins, then the file's own supply pins and obstructions
set raw $::env(VIEWS_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw
set input [open $raw]
set lines [split [read $input] "\n"]
close $input
file delete $raw

set output [list "# Abstract of the routed [$block getName], generated by make views. Do not edit."]
set skip ""
foreach line $lines {
  if {$skip ne ""} {
    if {[string trimright $line] eq $skip} { set skip "" }
    continue
  }
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {^  PIN (VDD|VSS)\s*$} $line match net]} {
    lappend output {*}[supply_pin $net [expr {$net eq "VDD" ? "POWER" : "GROUND"}]]
    set skip "  END $net"
    continue
  }
  if {[regexp {^  OBS\s*$} $line]} {
    lappend output {*}$obstruction
    set skip "  END"
    continue
  }
  lappend output $line
}
set file [open $::env(VIEWS_LEF) w]
puts -nonewline $file [join $output "\n"]
close $file
puts "views_lef: wrote $::env(VIEWS_LEF)"
