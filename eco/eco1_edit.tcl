# ECO 1 edits, placement and routing

# Find the counter flops and the registers of the register write, by their register names
set counters {rsp_dropped protocol_err fault_count put_err}
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_window_table\.(rsp_dropped|protocol_err|fault_count|put_err)_q\[(\d+)\]\$} $name -> counter bit]} {
    dict lappend registers "$counter $bit" $inst
  } elseif {[regexp {^(u_window_table\.cfg_state_q\[\d\]|u_ring_station\.cfg_(?:valid|write)_q|u_ring_station\.cfg_addr_q\[\d\])\$} $name -> register]} {
    dict lappend registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "eco: register $name not found exactly once"
  }
  lindex [dict get $::registers $name] 0
}

proc output_net {name} {
  set iterm [[register $name] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: register $name has no connected QN pin" }
  $iterm getNet
}

# New cells and nets
set new_cells {}
set new_nets {}
proc add_cell {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::new_nets $net
  return $net
}

proc join_pins {net args} {
  foreach {inst pin} $args { [$inst findITerm $pin] connect $net }
}

proc gate {master name inputs} {
  set inst [add_cell $master $name]
  foreach pin {A B C D} net $inputs {
    if {$net ne ""} { join_pins $net $inst $pin }
  }
  join_pins [add_net ${name}_y] $inst Y
  return $inst
}

proc output_of {inst} { [$inst findITerm Y] getNet }

# Start incremental global routing ahead of the edits, so that it follows them
global_route -start_incremental

# Decode a register write taken in the idle state at addresses 0x90 to 0x93, from the registers' QN pins
set state_idle [gate AND4x1_ASAP7_75t_L eco1_counter_idle [list [output_net u_window_table.cfg_state_q\[0\]] \
  [output_net u_window_table.cfg_state_q\[1\]] [output_net u_window_table.cfg_state_q\[2\]] [output_net u_ring_station.cfg_addr_q\[6\]]]]
set address_low [gate AND3x1_ASAP7_75t_L eco1_counter_page [list [output_net u_ring_station.cfg_addr_q\[5\]] \
  [output_net u_ring_station.cfg_addr_q\[3\]] [output_net u_ring_station.cfg_addr_q\[2\]]]]
set no_write [gate OR4x1_ASAP7_75t_L eco1_counter_no_write [list [output_net u_ring_station.cfg_valid_q] \
  [output_net u_ring_station.cfg_write_q] [output_net u_ring_station.cfg_addr_q\[7\]] [output_net u_ring_station.cfg_addr_q\[4\]]]]
set not_page [gate NAND2x1_ASAP7_75t_L eco1_counter_not_page [list [output_of $state_idle] [output_of $address_low]]]
set counter_write [gate NOR2x1_ASAP7_75t_L eco1_counter_write [list [output_of $no_write] [output_of $not_page]]]
set address_bit0 [gate INVx1_ASAP7_75t_L eco1_counter_addr0 [list [output_net u_ring_station.cfg_addr_q\[0\]]]]
set address_bit1 [gate INVx1_ASAP7_75t_L eco1_counter_addr1 [list [output_net u_ring_station.cfg_addr_q\[1\]]]]
set decode_cells [list $state_idle $address_low $no_write $not_page $counter_write $address_bit0 $address_bit1]

# Clear of each counter, active low, buffered for each of its two groups of flops, and a gate on each D pin
set clear_cells {}
set buffer_cells {}
set mask_cells {}
set sources [list [output_net u_ring_station.cfg_addr_q\[1\]] [output_net u_ring_station.cfg_addr_q\[0\]]]
set true_bits [list [output_of $address_bit1] [output_of $address_bit0]]
foreach counter $counters index {0 1 2 3} {
  set select [list [output_of $counter_write] \
    [lindex [list [lindex $sources 0] [lindex $true_bits 0]] [expr {$index >> 1}]] \
    [lindex [list [lindex $sources 1] [lindex $true_bits 1]] [expr {$index & 1}]]]
  set clear [gate NAND3x1_ASAP7_75t_L eco1_${counter}_clear $select]
  lappend clear_cells $clear

  set flops {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register "$counter $bit"]
    if {[$flop findITerm D] eq "NULL" || [[$flop findITerm D] getNet] eq "NULL"} { error "eco: $counter bit $bit has no D net" }
    lappend flops [list [lindex [$flop getLocation] 0] $bit $flop]
  }
  set flops [lsort -integer -index 0 $flops]
  set split 1
  set widest -1
  for {set at 1} {$at < 32} {incr at} {
    set gap [expr {[lindex $flops $at 0] - [lindex $flops $at-1 0]}]
    if {$gap > $widest} { set widest $gap; set split $at }
  }
  foreach group [list [lrange $flops 0 $split-1] [lrange $flops $split end]] side {0 1} {
    set buffer [gate BUFx4f_ASAP7_75t_L eco1_${counter}_clear_buf$side [list [output_of $clear]]]
    lappend buffer_cells $buffer
    foreach entry $group {
      lassign $entry x bit flop
      set old [[$flop findITerm D] getNet]
      [$flop findITerm D] disconnect
      set mask [gate AND2x2_ASAP7_75t_SL eco1_${counter}_mask$bit [list $old [output_of $buffer]]]
      join_pins [output_of $mask] $flop D
      dict set mask_load $mask $flop
      lappend mask_cells $mask
    }
  }
}
utl::info FLW 970 "eco: [llength $new_cells] cells and [llength $new_nets] nets added to the netlist"

# Place the new cells into free sites beside their loads
# The free sites are all filled, so a new cell takes out the fill cells under it and the rest of their sites is
# filled again. A cell with six or more signal pins keeps the site of padding that the placer gave it.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set fill_rows {}
set dense_edges {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  if {[is_fill $inst]} {
    dict lappend fill_rows $y [list $x [$master getWidth] $inst]
  } elseif {[$master isCore]} {
    set signal_pins 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {$signal_pins >= 6} {
      dict set dense_edges "$y $x" 1
      dict set dense_edges "$y [expr {$x + [$master getWidth]}]" 1
    }
  }
}
dict for {y fills} $fill_rows { dict set fill_rows $y [lsort -integer -index 0 $fills] }
set fill_ys [lsort -integer [dict keys $fill_rows]]

set fill_masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  set master [$db findMaster ${name}_ASAP7_75t_L]
  lappend fill_masters [list [$master getWidth] $master]
}

# Fill cells that fill a gap of the given width, widest first
proc refill_plan {width} {
  set plan {}
  foreach entry $::fill_masters {
    lassign $entry size master
    while {$width >= $size} { lappend plan $master; set width [expr {$width - $size}] }
  }
  if {$width != 0} { error "eco: a gap of $width cannot be filled" }
  return $plan
}

# Best run of whole fill cells for a cell of width W around (tx, ty): distance, plus a price for each fill cell
# that must be added again and for each side on which the cell abuts logic, whose pins it would crowd
set refill_price 1000
set abut_price 1000
set crowded_price 5000
proc find_site {width tx ty} {
  set best {}
  set best_cost Inf
  set ys [lsort -real -index 1 [lmap y $::fill_ys { list $y [expr {abs($y + $::row_height / 2.0 - $ty)}] }]]
  foreach entry $ys {
    lassign $entry y dy
    if {$dy >= $best_cost} break
    set fills [dict get $::fill_rows $y]
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fills $first] x
      if {abs($x - $tx) > $best_cost + $width} continue
      if {[dict exists $::dense_edges "$y $x"]} continue
      set total 0
      set last $first
      set end $x
      while {$last < $count} {
        lassign [lindex $fills $last] fx fw
        if {$fx != $end} break
        set total [expr {$total + $fw}]
        set end [expr {$fx + $fw}]
        if {$total >= $width} break
        incr last
      }
      if {$total < $width} continue
      set excess [expr {$total - $width}]
      if {$excess == 0 && [dict exists $::dense_edges "$y $end"]} continue
      set abutted [expr {$first == 0 || [lindex $fills $first-1 0] + [lindex $fills $first-1 1] != $x}]
      if {$excess == 0 && ($last + 1 >= $count || [lindex $fills $last+1 0] != $end)} { incr abutted }
      set cost [expr {abs($x + $width / 2.0 - $tx) + $dy + $::refill_price * [llength [refill_plan $excess]] + $::abut_price * $abutted}]
      foreach box $::crowded {
        lassign $box x1 y1 x2 y2
        if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $::row_height > $y1} { set cost [expr {$cost + $::crowded_price}] }
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $y $first $last $excess]
      }
    }
  }
  if {![llength $best]} { error "eco: no free sites for a cell of width $width near $tx $ty" }
  return $best
}

set fills_removed {}
set fills_added {}
proc place_cell {inst tx ty} {
  set width [[$inst getMaster] getWidth]
  lassign [find_site $width $tx $ty] y first last excess
  set fills [dict get $::fill_rows $y]
  lassign [lindex $fills $first] x _ first_fill
  set orient [$first_fill getOrient]
  foreach entry [lrange $fills $first $last] {
    set fill [lindex $entry 2]
    lappend ::fills_removed [$fill getName]
    odb::dbInst_destroy $fill
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set kept [lreplace $fills $first $last]
  set at [expr {$x + $width}]
  foreach master [refill_plan $excess] {
    set fill [odb::dbInst_create $::block $master "eco1_fill_[llength $::fills_added]"]
    $fill setOrient $orient
    $fill setLocation $at $y
    $fill setPlacementStatus PLACED
    lappend ::fills_added $fill
    lappend kept [list $at [$master getWidth] $fill]
    set at [expr {$at + [$master getWidth]}]
  }
  dict set ::fill_rows $y [lsort -integer -index 0 $kept]
}

proc mean_of {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
  list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

# Gates on the D pins beside their flops, buffers amid their gates, clears amid their buffers
foreach mask $mask_cells {
  place_cell $mask {*}[center [dict get $mask_load $mask]]
}
foreach buffer $buffer_cells {
  set points {}
  foreach iterm [[output_of $buffer] getITerms] {
    if {[$iterm isInputSignal]} { lappend points [center [$iterm getInst]] }
  }
  place_cell $buffer {*}[mean_of $points]
}

# Decode cells between the drivers of their inputs and their loads, from the loads back to the registers
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} continue
      if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} { lappend points [center $cell] }
    }
  }
  return $points
}
foreach inst [concat $clear_cells [list $counter_write $address_bit0 $address_bit1 $not_page $no_write $state_idle $address_low]] {
  place_cell $inst {*}[mean_of [neighbours $inst]]
}
global_connect
check_placement -verbose

# Lay the wires of every net whose pins changed anew
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
  dict set touched $name $net
}
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
# A net that only gains pins keeps its wires, and the router adds the branches to them
set lost {}
dict for {name net} $touched {
  if {[dict exists $nets_before $name]} {
    set pins [net_pins $net]
    if {[llength [lmap pin [dict get $nets_before $name] { if {$pin in $pins} continue; set pin }]] == 0} continue
  }
  lappend lost $net
}
destroy_wires $lost
utl::info FLW 971 "eco: [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt

# Route the touched nets. A pin without an access point (DRT-1231) can stop the route on a net that was not
# touched, so destroy the wires of the nets that it names and route once more.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -drc_report_iter_step 1 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  set blocked {}
  foreach {match inst_name pin_name} [regexp -all -inline {([^\s/]+)/([^\s/]+)} $message] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend blocked [$iterm getNet] }
  }
  utl::warn FLW 972 "eco: route stopped without pin access, [llength $blocked] nets routed again"
  destroy_wires $blocked
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
source [file join [file dirname [info script]] .. flow route_wiring.tcl]

# Nets of 1.0 that the router moved to make way
set moved_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $touched $name] || ![dict exists $wires_before $name]} continue
  if {[dict get $wires_before $name] ne [wire_state $net]} { lappend moved_nets $net }
}
