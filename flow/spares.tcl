# Spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
source $::env(PNR_COMMANDS)
source [file join [file dirname [info script]] .. tools eco_commands.tcl]
source [file join [file dirname [info script]] .. tools route_commands.tcl]
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Read the grid of the plan
set plan_points {}
set plan [open $::env(SPARE_PLAN)]
while {[gets $plan line] >= 0} {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] name x y
  dict set plan_points $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $plan
if {![dict size $plan_points]} { error "spares: the plan holds no group" }

# Cells of one group, in the order of placement: kind, cell, held inputs and the tie net that holds them.
# Each input is held at its cell's non-controlling value, so that a fix can rewire one input alone.
set group_cells {
  flop  SDFHx1_ASAP7_75t_L   {D SE SI}      zero
  hold  HB2xp67_ASAP7_75t_L  {A}           zero
  inv0  INVx2_ASAP7_75t_L    {A}           zero
  inv1  INVx2_ASAP7_75t_L    {A}           zero
  nand0 NAND2x1_ASAP7_75t_L  {A B}         one
  nand1 NAND2x1_ASAP7_75t_L  {A B}         one
  nor0  NOR2x1_ASAP7_75t_L   {A B}         zero
  nor1  NOR2x1_ASAP7_75t_L   {A B}         zero
  and   AND2x2_ASAP7_75t_L   {A B}         one
  mux   AO22x1_ASAP7_75t_L   {A1 A2 B1 B2} zero
  buf   BUFx4f_ASAP7_75t_L   {A}           zero
  tiehi TIEHIx1_ASAP7_75t_L  {}            one
  tielo TIELOx1_ASAP7_75t_L  {}            zero
}
set tie_pins {tiehi H tielo L}

# Note each cell, the pins of each net and the wires of each net of the routed layout
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc wire_state {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
  list [$wire getLength] [$wire length] [$wire count]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Shapes of a net's wires, as layer and box
proc net_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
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

# Time the routed layout on a fresh extraction, for the choice of clock leaves
extract_for_timing $::env(RCX_RULES)
set register_slack {}
foreach pin [get_pins -hierarchical -quiet {*/D */SI */SE */QN */Q}] {
  set name [string map {\\ {}} [get_full_name [get_property $pin instance]]]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup]} { set setup Inf }
  if {![string is double -strict $hold]} { set hold Inf }
  if {[dict exists $register_slack $name]} {
    lassign [dict get $register_slack $name] old_setup old_hold
    set setup [expr {min($setup, $old_setup)}]
    set hold [expr {min($hold, $old_hold)}]
  }
  dict set register_slack $name [list $setup $hold]
}

# Find the leaf nets of the core_clk tree: a clock buffer's output net that reaches register clock pins,
# traced back through buffers and clock gates to the core_clk port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_source {net} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $gate] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} { set gate [string map {\\ {}} [$inst getName]] }
      set input [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set input [$inst findITerm A]
    } else {
      return {}
    }
    set net [$input getNet]
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

set leaf_sinks {}
set leaf_gate {}
set register_place {}
set leaves_seen 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  set margin_ok 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    lappend sinks $inst
    set name [string map {\\ {}} [$inst getName]]
    dict set register_place $name [$inst getLocation]
    if {[dict exists $register_slack $name]} {
      lassign [dict get $register_slack $name] setup hold
      if {$setup < 20 || $hold < 10} { set margin_ok 0 }
    }
  }
  if {![llength $sinks]} continue
  incr leaves_seen
  set source [clock_source $net]
  if {[lindex $source 0] ne "core_clk" || !$margin_ok} continue
  dict set leaf_sinks [$net getName] [lmap inst $sinks { $inst getLocation }]
  dict set leaf_gate [$net getName] [lindex $source 1]
}
utl::info FLW 980 "spares: [dict size $leaf_sinks] of $leaves_seen clock leaf nets on core_clk with 20 ps of setup and 10 ps of hold slack at every register"
if {![dict size $leaf_sinks]} { error "spares: no clock leaf for the spare flops" }

# Leaf of each group's flop: the nearest register clock pin of an ungated leaf within 15 um of the grid point,
# else of any leaf. A flop on a gated leaf is clocked only while its gate is open, and the spare list names the
# gate. A leaf takes one spare flop at most, since three on one weak leaf buffer delayed its registers by 10 ps.
proc nearest_leaf {x y} {
  set best {"" Inf "" Inf}
  dict for {name points} $::leaf_sinks {
    if {[dict exists $::flop_leaf_taken $name]} continue
    set gated [expr {[dict get $::leaf_gate $name] ne ""}]
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < [lindex $best [expr {2 * $gated + 1}]]} { lset best [expr {2 * $gated}] $name; lset best [expr {2 * $gated + 1}] $distance }
    }
  }
  lassign $best ungated ungated_distance gated gated_distance
  if {$ungated ne "" && $ungated_distance <= 15 * $::dbu} { return $ungated }
  expr {$gated_distance < $ungated_distance ? $gated : $ungated}
}

# Worst setup slack of the registers within 20 um of a point, the room that a fix near it has
proc nearby_setup {x y} {
  set worst Inf
  dict for {name place} $::register_place {
    if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) > 20 * $::dbu} continue
    if {![dict exists $::register_slack $name]} continue
    set worst [expr {min($worst, [lindex [dict get $::register_slack $name] 0])}]
  }
  return $worst
}

proc format_slack {slack} {
  expr {$slack == Inf ? "-" : [format %.1f $slack]}
}

# Runs of fill cells in each row, and the edges of pin-dense cells, whose padding site stays free
proc read_rows {} {
  set ::fill_rows {}
  set ::dense_edges {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    if {[is_fill $inst]} {
      dict lappend ::fill_rows $y [list $x [$master getWidth] $inst]
    } elseif {[$master isCore]} {
      set signal_pins 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} { incr signal_pins }
      }
      if {$signal_pins >= 6} {
        dict set ::dense_edges "$y $x" 1
        dict set ::dense_edges "$y [expr {$x + [$master getWidth]}]" 1
      }
    }
  }
  dict for {y fills} $::fill_rows { dict set ::fill_rows $y [lsort -integer -index 0 $fills] }
  set ::fill_ys [lsort -integer [dict keys $::fill_rows]]
}

set fill_masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  set master [$db findMaster ${name}_ASAP7_75t_L]
  lappend fill_masters [list [$master getWidth] $master]
}

# Fill cells for a gap of the given width, widest first
proc refill_plan {width} {
  set plan {}
  foreach entry $::fill_masters {
    lassign $entry size master
    while {$width >= $size} { lappend plan $master; set width [expr {$width - $size}] }
  }
  if {$width != 0} { error "spares: a gap of $width cannot be filled" }
  return $plan
}

# Nearest run of whole fill cells for a cell of width W to (tx, ty): distance, and a price for each fill cell that
# must be added again, for abutting a cell of the routed layout, whose pins it would crowd, and for a site where an earlier attempt
# found a pin blocked
set refill_price 300
set abut_price 1000
set crowded_price 20000
proc find_site {width tx ty {clear_m2 0}} {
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
      if {abs($x + $width / 2.0 - $tx) + $dy >= $best_cost} continue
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
      if {$clear_m2 && [m2_crossed $x $y $width [[lindex $fills $first 2] getOrient]]} continue
      set excess [expr {$total - $width}]
      if {$excess == 0 && [dict exists $::dense_edges "$y $end"]} continue
      set abutted [expr {$first == 0 || [lindex $fills $first-1 0] + [lindex $fills $first-1 1] != $x}]
      if {$excess == 0 && ($last + 1 >= $count || [lindex $fills $last+1 0] != $end)} { incr abutted }
      set cost [expr {abs($x + $width / 2.0 - $tx) + $dy + $::refill_price * [llength [refill_plan $excess]] + $::abut_price * $abutted}]
      if {[dict exists $::crowded $y]} {
        foreach span [dict get $::crowded $y] {
          lassign $span x1 x2 price
          if {$x < $x2 && $x + $width > $x1} { set cost [expr {$cost + $price}] }
        }
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $y $first $last $excess]
      }
    }
  }
  if {![llength $best]} { error "spares: no free sites for a cell of width $width near $tx $ty" }
  return $best
}

# Spares at the violations that a route left: those named, and for a tie net the cell of its group nearest to
# the violation
proc violation_cells {report places} {
  set cells {}
  foreach violation [route_violations $report] {
    lassign $violation sources x1 y1 x2 y2
    set cx [expr {($x1 + $x2) / 2 * $::dbu}]
    set cy [expr {($y1 + $y2) / 2 * $::dbu}]
    foreach source $sources {
      if {[regexp {^inst:(spare_\S+)$} $source -> cell_name]} {
        lappend cells $cell_name
      } elseif {[regexp {^net:(spare_r\d+_c\d+)_(one|zero)$} $source -> group]} {
        set best ""
        set best_distance Inf
        dict for {name place} $places {
          if {![string match ${group}_* $name]} continue
          set distance [expr {abs([lindex $place 0] - $cx) + abs([lindex $place 1] - $cy)}]
          if {$distance < $best_distance} { set best_distance $distance; set best $name }
        }
        if {$best ne ""} { lappend cells $best }
      }
    }
  }
  lsort -unique $cells
}

# Price a box for the spares in each row that it covers
proc add_crowded {x1 y1 x2 y2 price} {
  set first [expr {int(floor(double($y1 - $::row_origin) / $::row_height))}]
  set last [expr {int(floor(double($y2 - $::row_origin) / $::row_height))}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend ::crowded [expr {$::row_origin + $row * $::row_height}] [list $x1 $x2 $price]
  }
}

# Put a cell at (x, y) on fill cells alone, take out the fill under it and fill the rest of their sites again.
# Returns 0 where a site that the cell needs holds no fill.
proc take_sites {inst x y} {
  set width [[$inst getMaster] getWidth]
  if {![dict exists $::fill_rows $y]} { return 0 }
  set fills [dict get $::fill_rows $y]
  set covered {}
  set start {}
  set end {}
  foreach entry $fills {
    lassign $entry fx fw
    if {$fx + $fw <= $x || $fx >= $x + $width} continue
    if {$end ne "" && $fx != $end} { return 0 }
    if {$start eq ""} { set start $fx }
    set end [expr {$fx + $fw}]
    lappend covered $entry
  }
  if {$start eq "" || $start > $x || $end < $x + $width} { return 0 }
  if {[dict exists $::dense_edges "$y $x"] || [dict exists $::dense_edges "$y [expr {$x + $width}]"]} { return 0 }
  set orient [[lindex $covered 0 2] getOrient]
  foreach entry $covered {
    odb::dbInst_destroy [lindex $entry 2]
    incr ::fills_removed
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set kept [lmap entry $fills { if {$entry in $covered} continue; set entry }]
  foreach {from to} [list $start $x [expr {$x + $width}] $end] {
    set at $from
    foreach master [refill_plan [expr {$to - $from}]] {
      set fill [odb::dbInst_create $::block $master "fill_spares_$::fills_added"]
      incr ::fills_added
      $fill setOrient $orient
      $fill setLocation $at $y
      $fill setPlacementStatus PLACED
      lappend kept [list $at [$master getWidth] $fill]
      set at [expr {$at + [$master getWidth]}]
    }
  }
  dict set ::fill_rows $y [lsort -integer -index 0 $kept]
  return 1
}

# Whether an M2 wire or via of the routed layout crosses the M2 band of the spare flop, 0.036 to 0.162 um above the foot of a
# cell in its orientation, with one spacing of margin, on the sites from x of the given width
proc m2_crossed {x y width orient} {
  if {![dict exists $::m2_rows $y]} { return 0 }
  if {$orient in {R0 MY}} {
    lassign {18 180} low high
  } else {
    lassign {90 252} low high
  }
  foreach span [dict get $::m2_rows $y] {
    lassign $span x1 x2 y1 y2
    if {$x1 < $x + $width && $x2 > $x && $y1 < $high && $y2 > $low} { return 1 }
  }
  return 0
}

# Put a cell on the best run of fill near (tx, ty)
proc place_cell {inst tx ty} {
  set master [$inst getMaster]
  lassign [find_site [$master getWidth] $tx $ty [dict exists $::m2_masters [$master getName]]] y first
  set x [lindex [dict get $::fill_rows $y] $first 0]
  if {![take_sites $inst $x $y]} { error "spares: the sites found for [$inst getName] hold no fill" }
}

set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach row [$block getRows] { set row_origin [expr {min($row_origin, [lindex [$row getOrigin] 1])}] }

# Note the M2 wires and vias of the routed layout in each row. A cell with M2 shapes of its own, the spare flop, takes only
# sites that no such wire crosses, since the held wires cannot make way for it.
set m2_rows {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach shape [net_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ni {M2 VIA12 VIA23}} continue
    set first [expr {int(floor(double($y1 - $row_origin) / $row_height))}]
    set last [expr {int(floor(double($y2 - 1 - $row_origin) / $row_height))}]
    for {set row $first} {$row <= $last} {incr row} {
      set row_y [expr {$row_origin + $row * $row_height}]
      dict lappend m2_rows $row_y [list $x1 $x2 [expr {$y1 - $row_y}] [expr {$y2 - $row_y}]]
    }
  }
}
set m2_masters {}
foreach {kind master_name inputs held} $group_cells {
  foreach terminal [[$db findMaster $master_name] getMTerms] {
    foreach pin [$terminal getMPins] {
      foreach box [$pin getGeometry] { if {[[$box getTechLayer] getName] eq "M2"} { dict set m2_masters $master_name 1 } }
    }
  }
  foreach box [[$db findMaster $master_name] getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} { dict set m2_masters $master_name 1 }
  }
}
utl::info FLW 985 "spares: cells with M2 shapes of their own: [join [dict keys $m2_masters] { }]"

# Add the groups, place them and route their nets with every wire of the routed layout held in place, except the clock leaves
# that gain a spare flop. Where a spare's pin has no way in past the held wires, take the attempt back
# and place that cell elsewhere; the other cells keep their sites.
set crowded {}
set kept_places {}

for {set attempt 1} {1} {incr attempt} {
  open_attempt
  read_rows
  global_route -start_incremental
  set fills_removed 0
  set fills_added 0
  set spare_cells {}
  set tie_nets {}
  set flop_leaf {}
  set ::flop_leaf_taken {}
  set places {}
  dict for {group_name point} $plan_points {
    lassign $point gx gy
    set one [odb::dbNet_create $block ${group_name}_one]
    set zero [odb::dbNet_create $block ${group_name}_zero]
    foreach net [list $one $zero] { $net setSigType SIGNAL; lappend tie_nets $net }
    foreach {kind master_name inputs held} $group_cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "spares: no master $master_name" }
      set inst [odb::dbInst_create $block $master ${group_name}_$kind]
      lappend spare_cells $inst
      set tie [expr {$held eq "one" ? $one : $zero}]
      foreach pin $inputs { [$inst findITerm $pin] connect $tie }
      if {[dict exists $tie_pins $kind]} { [$inst findITerm [dict get $tie_pins $kind]] connect $tie }
      if {$kind eq "flop"} {
        set leaf [nearest_leaf $gx $gy]
        if {$leaf eq ""} { error "spares: no clock leaf left for [$inst getName]" }
        [$inst findITerm CLK] connect [$block findNet $leaf]
        dict set flop_leaf [$inst getName] $leaf
        dict set ::flop_leaf_taken $leaf 1
      }
      set name [$inst getName]
      if {!([dict exists $kept_places $name] && [take_sites $inst {*}[dict get $kept_places $name]])} {
        place_cell $inst $gx $gy
      }
      dict set places $name [$inst getLocation]
      $inst setPlacementStatus FIRM
    }
  }
  global_connect
  check_placement -verbose
  hold_net_layers [get_nets [lmap net $tie_nets { $net getName }]] M2-M4
  set touched [lsort -unique [dict values $flop_leaf]]
  utl::info FLW 981 "spares: attempt $attempt, [llength $spare_cells] spare and tie cells in [dict size $plan_points] groups, [llength $tie_nets] tie nets, [llength $touched] clock leaves"

  # Hold the wires of the routed layout as special nets while the new nets and the leaves' branches are routed
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spares.rpt
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $touched} continue
    $net setSpecial
    lappend held $net
  }
  file delete $::env(REPORTS_DIR)/spares_drc.rpt
  set blocked [route_or_blocked_cells -output_drc $::env(REPORTS_DIR)/spares_drc.rpt -drc_report_iter_step 1 -verbose 1]
  foreach net $held { $net clearSpecial }
  if {![llength $blocked]} { set blocked [violation_cells $::env(REPORTS_DIR)/spares_drc.rpt $places] }
  if {![llength $blocked]} break
  if {$attempt == 12} { error "spares: attempt $attempt still left [llength $blocked] spares blocked" }

  # Move the blocked cells off their sites in the next attempt
  utl::info FLW 978 "spares: attempt $attempt, [llength $blocked] spares blocked by the wires of the routed layout: [join $blocked { }]"
  set kept_places $places
  set boxes {}
  foreach cell_name $blocked {
    lassign [dict get $places $cell_name] x y
    lappend boxes [list $x $y [expr {$x + [[[$block findInst $cell_name] getMaster] getWidth]}] [expr {$y + $row_height - 1}]]
    dict unset kept_places $cell_name
  }
  undo_attempt
  foreach box $boxes { add_crowded {*}$box $crowded_price }
}
keep_attempt
check_antennas -report_file $::env(REPORTS_DIR)/spares_antennas.log
source [file join [file dirname [info script]] .. flow route_wiring.tcl]

# Nets of the routed layout whose wires changed, other than the clock leaves
set moved_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $wires_before $name] || $name in $touched} continue
  if {[dict get $wires_before $name] ne [wire_state $net]} { lappend moved_nets $net }
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Write the spare list
set list_file [open $::env(SPARE_LIST) w]
puts $list_file "# Spare cells of stpw, written by flow/spares.tcl (make spares); views/stpw_spares.tsv is this file,\n# copied by make views-commit. Places are the lower left corners in um, inputs are held by the tie nets.\n# Slack is the worst setup slack at SS of the registers within 20 um of the group's grid point, on the flow's extraction."
puts $list_file "# name\tkind\tcell\tx_um\ty_um\torient\tinputs\toutput\tclock_leaf\tclock_gate\tsetup_slack_within_20um_ps"
set room {}
dict for {group point} $plan_points { dict set room $group [nearby_setup {*}$point] }
foreach inst $spare_cells {
  set name [$inst getName]
  regexp {_([a-z]+)\d*$} $name -> kind
  lassign [$inst getLocation] x y
  set inputs {}
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      set output [expr {$net eq "NULL" ? "$pin=open" : "$pin=[$net getName]"}]
    } elseif {$pin ne "CLK"} {
      lappend inputs "$pin=[$net getName]"
    }
  }
  set leaf [expr {[dict exists $flop_leaf $name] ? [dict get $flop_leaf $name] : "-"}]
  set gate [expr {$leaf ne "-" && [dict get $leaf_gate $leaf] ne "" ? [dict get $leaf_gate $leaf] : "-"}]
  puts $list_file [join [list $name $kind [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] [join $inputs ,] $output $leaf $gate \
    [format_slack [dict get $room [regsub {_[a-z]+\d*$} $name {}]]]] \t]
}
close $list_file

# Report the change against the routed layout
set added 0
set added_fill 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    if {[is_fill $inst]} { incr added_fill } else { incr added }
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [[$inst getMaster] getName]} { incr resized }
  if {[lrange $before 1 end] ne [lrange [cell_state $inst] 1 end]} { incr moved }
}
set present {}
foreach inst [$block getInsts] { dict set present [$inst getName] 1 }
set removed 0
set removed_logic 0
dict for {name state} $cells_before {
  if {[dict exists $present $name]} continue
  incr removed
  if {[[$db findMaster [lindex $state 0]] getType] ne "CORE_SPACER"} { incr removed_logic }
}
set changed_pins 0
set rerouted 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] ne [net_pins $net] && $name ni $touched} { incr changed_pins }
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_state $net]} { incr rerouted }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { incr unrouted }
}
set faults [wiring_faults]
if {[llength $moved_nets]} { utl::info FLW 977 "spares: nets that the router moved to make way: [join [lmap net $moved_nets { $net getName }] { }]" }
utl::info FLW 973 "spares: cells added $added ([expr {$added_fill}] fill besides), removed $removed ($removed_logic logic), resized $resized, moved $moved; nets rerouted $rerouted ([llength $tie_nets] tie nets, [llength $touched] clock leaves)"

# Time the result on a fresh extraction
extract_for_timing $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_check_types -max_slew -max_capacitance -violators

# Fail on a result that the plan does not allow
set failures {}
set planned [expr {[dict size $plan_points] * [llength $group_cells] / 4}]
if {$added != $planned} { lappend failures "$added cells added, $planned planned" }
if {$removed_logic || $resized || $moved} { lappend failures "cells of the routed layout removed, resized or moved" }
set far 0
set spread {}
foreach inst $spare_cells {
  regexp {^(spare_r\d+_c\d+)_([a-z]+)} [$inst getName] -> group_name kind
  lassign [dict get $plan_points $group_name] gx gy
  lassign [center $inst] cx cy
  set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
  dict set spread $kind [expr {max([expr {[dict exists $spread $kind] ? [dict get $spread $kind] : 0}], $distance)}]
  if {$distance > ($kind eq "flop" ? 30.0 : 8.0) * $dbu} { incr far }
}
utl::info FLW 979 "spares: largest distance of a spare from its grid point by kind (um): [join [lmap {kind distance} $spread { format %s=%.2f $kind [expr {$distance / $dbu}] }] {, }]"
if {$far} { lappend failures "$far spare cells farther from their grid point than the plan allows (30 um for a flop, 8 um for the rest)" }
if {$changed_pins} { lappend failures "$changed_pins nets other than the clock leaves changed their pins" }
if {[llength $moved_nets]} { lappend failures "wires of [llength $moved_nets] nets moved: [join [lmap net $moved_nets { $net getName }] { }]" }
if {$unrouted || $faults} { lappend failures "$unrouted nets without wires and $faults wiring faults" }
if {$setup < 0 || $hold < 0} { lappend failures "slack below 0 on the flow's extraction" }
foreach failure $failures { utl::warn FLW 975 "spares: $failure" }
if {[llength $failures]} { error "spares: the check of the result failed" }
utl::info FLW 976 "spares: the check of the result passed"
