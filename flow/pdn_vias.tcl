# Via stacks from M6 to M8

source [file join [file dirname [info script]] geometry.tcl]

set tech [$db getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]

# Stand the stacks on the middle track of every tenth group of three M7 tracks. The first track of each group is
# reserved for the top level, and one track in three keeps the V6 and V7 cuts of neighbouring stacks apart.
set m7_grid [$block findTrackGrid $m7]
lassign [$m7_grid getGridPatternX 0] track_origin track_count track_step
set stack_step [expr {30 * $track_step}]
set stack_origin [expr {$track_origin + $track_step}]

# Three cuts across each strap, 0.096 um apart, inside the M6 strap's enclosure
set cut_offsets [list [dbu -0.096] 0 [dbu 0.096]]
set pad_half_width [dbu 0.016]
set pad_reach [dbu [expr {0.096 + 0.027}]]
set end_clearance [dbu 0.1]

proc strap_boxes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend boxes $box }
    }
  }
  return $boxes
}

set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set lower [strap_boxes $net $m6]
  foreach upper [strap_boxes $net $m8] {
    set before $stacks
    foreach strap $lower {
      set y_low [expr {max([$strap yMin], [$upper yMin])}]
      set y_high [expr {min([$strap yMax], [$upper yMax])}]
      if {$y_high - $y_low < [$strap getDY]} continue
      set x_low [expr {max([$strap xMin], [$upper xMin]) + $end_clearance}]
      set x_high [expr {min([$strap xMax], [$upper xMax]) - $end_clearance}]
      set y_middle [expr {($y_low + $y_high) / 2}]
      set first [expr {$stack_origin + int(ceil(($x_low - $stack_origin) / double($stack_step))) * $stack_step}]
      for {set x $first} {$x <= $x_high} {incr x $stack_step} {
        odb::dbSBox_create $wire $m7 [expr {$x - $pad_half_width}] [expr {$y_middle - $pad_reach}] \
          [expr {$x + $pad_half_width}] [expr {$y_middle + $pad_reach}] STRIPE
        foreach offset $cut_offsets {
          odb::dbSBox_create $wire $via67 $x [expr {$y_middle + $offset}] STRIPE
          odb::dbSBox_create $wire $via78 $x [expr {$y_middle + $offset}] STRIPE
        }
        incr stacks
      }
    }
    if {$stacks == $before} {
      utl::error FLW 922 "power grid: M8 $net_name strap at y [um [$upper yMin]] has no M6 strap of its net below it"
    }
  }
}
utl::info FLW 921 "power grid: $stacks via stacks from M6 to M8"

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
