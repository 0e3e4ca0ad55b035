# Floorplan and scan check

set failures 0
set checks 0

# Misses that signoff/pending lists under the check's own name
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set pending_keys {}
if {[file readable $pending_file]} {
  set handle [open $pending_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s} $line -> key]} { lappend pending_keys $key }
  }
  close $handle
}

proc report {name passed detail} {
  global failures checks pending_keys pending_file
  incr checks
  if {$passed} {
    puts "PASS $name: $detail"
  } elseif {$name in $pending_keys} {
    puts "OPEN $name: $detail (listed in $pending_file)"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Run one check, and count it as failed if it cannot run
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name 0 "could not run: $message"
  }
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Cells with six or more signal pins, by their master
proc dense_cell {inst} {
  global dense_masters
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists dense_masters($name)]} {
    set pins 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} { incr pins }
    }
    set dense_masters($name) [expr {$pins >= 6 && ![string match TAPCELL* $name]}]
  }
  return $dense_masters($name)
}

# Port that drives a net, through buffers and pairs of inverters
proc source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inversions % 2 ? "" : [$bterm getName]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Read a make variable from the flow settings
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} { error "no $name in the flow settings" }
  dict get $settings $name
}

foreach variable {CHECK_FLOORPLAN_DEF CHECK_PLACED_DEF CHECK_SETTINGS PLATFORM_DIR MACRO_NAMES} {
  if {![info exists ::env($variable)]} {
    puts "FAIL setup: $variable is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_FLOORPLAN_DEF) $::env(CHECK_PLACED_DEF) $::env(CHECK_SETTINGS)] {
  if {![file readable $file]} {
    puts "FAIL setup: cannot read $file"
    exit 1
  }
}

# Settings
set settings {}
set handle [open $::env(CHECK_SETTINGS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

# Floorplan database
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
puts "reading the placed design $::env(CHECK_PLACED_DEF)"
read_def $::env(CHECK_PLACED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Utilization at the start, from the components of the floorplan
check utilization {
  set cell_area 0.0
  set macro_area 0.0
  set db [ord::get_db]
  set handle [open $::env(CHECK_FLOORPLAN_DEF)]
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "unknown master $master_name" }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* $master_name]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  close $handle
  if {$macro_area == 0} { error "no components in the floorplan" }
  set target 62
  set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  report utilization [expr {abs($utilization - $target) <= 2}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %s%%" \
      $utilization $cell_area $macro_area [expr {$core_width * $core_height}] $target]
}

# Outline: the fixed die and core of the settings, taller than wide at 1.3
check outline {
  set ratio [expr {$core_height / $core_width}]
  set drawn [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    format %.3f [um $value]
  }]
  set wanted [lmap value [concat [setting DIE_AREA] [setting CORE_AREA]] {format %.3f $value}]
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  report outline [expr {abs($ratio - 1.3) <= 0.02 && $core_height > $core_width && $drawn eq $wanted && $die_area <= 75500}] \
    [format "die %.3f x %.3f um (%.0f um2, at most 75500), core %.2f x %.2f um, height over width %.3f, %s the settings" \
      [um [$die dx]] [um [$die dy]] $die_area $core_width $core_height $ratio [expr {$drawn eq $wanted ? "as in" : "not as in"}]]
}

# Banks by their data macros
set bank_boxes {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {![regexp {bank[^\[\\]*\\?\[([0-9]+)} [$inst getName] -> bank]} {
    error "[$inst getName] has no bank index"
  }
  lappend bank_members($bank) $inst
}

# Side of a macro's signal pins, by the centre of its pin shapes against the centre of the instance
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  expr {$sum / $count < $middle ? "west" : "east"}
}

# Banks flush with the north and south core edges, within a row since the macro pins stay on their tracks,
# and pin edges facing the bank channel
check macro_orientation {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set wrong {}
  set banks 0
  foreach bank [lsort [array names bank_members]] {
    incr banks
    set members $bank_members($bank)
    set lefts [lmap inst $members {[$inst getBBox] xMin}]
    set bank_left [tcl::mathfunc::min {*}$lefts]
    set bank_right [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]]
    set channel_middle [expr {($bank_left + $bank_right) / 2.0}]
    foreach inst $members {
      set box [$inst getBBox]
      set toward [expr {([$box xMin] + [$box xMax]) / 2.0 < $channel_middle ? "east" : "west"}]
      if {[pin_side $inst] ne $toward} { lappend wrong "[$inst getName] ([$inst getOrient])" }
    }
    set top [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]
    set bottom [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
    set gap [expr {$bank < 2 ? [$core yMax] - $top : $bottom - [$core yMin]}]
    if {$gap < 0 || $gap >= $row_height} { lappend wrong "bank $bank stands [um $gap] um off its core edge" }
  }
  if {$banks != 4} { lappend wrong "found $banks banks" }

  # Tags face the channel of their bank, the window table faces east and the store files west
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$master eq "fakeregfile_32x46"} {
      regexp {bank[^\[\\]*\\?\[([0-9]+)} [$inst getName] -> bank
      set members $bank_members($bank)
      set channel_middle [expr {([tcl::mathfunc::min {*}[lmap member $members {[$member getBBox] xMin}]] + \
        [tcl::mathfunc::max {*}[lmap member $members {[$member getBBox] xMax}]]) / 2.0}]
      set toward [expr {$centre < $channel_middle ? "east" : "west"}]
    } elseif {$master eq "fakeregfile_64x64"} {
      set toward west
    } elseif {$master eq "fakeram7_128x64"} {
      set toward east
    } else {
      continue
    }
    if {[pin_side $inst] ne $toward} { lappend wrong "[$inst getName] ([$inst getOrient]) faces [pin_side $inst]" }
  }
  report macro_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $macros] macros, 4 banks flush with their edges, pin edges toward their channels"}]
}

# Keep-outs: no row within the halo of a macro
check keepout {
  set halo [expr {round([setting MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo + 1}]
    set y1 [expr {[$box yMin] - $halo + 1}]
    set x2 [expr {[$box xMax] + $halo - 1}]
    set y2 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMax] > $x1 && [$area xMin] < $x2 && [$area yMax] > $y1 && [$area yMin] < $y2} { incr intruders }
    }
  }
  report keepout [expr {$intruders == 0}] "$intruders rows within [setting MACRO_ROWS_HALO_X] um of a macro"
}

# Pin sides and layers
check pins {
  set wrong {}
  set die_width [$die xMax]
  set die_height [$die yMax]
  set north_bottom [tcl::mathfunc::min {*}[concat {*}[lmap bank {0 1} {lmap inst $bank_members($bank) {[$inst getBBox] yMin}}]]]
  set south_top [tcl::mathfunc::max {*}[concat {*}[lmap bank {2 3} {lmap inst $bank_members($bank) {[$inst getBBox] yMax}}]]]
  set north_gap_left [tcl::mathfunc::max {*}[lmap inst $bank_members(0) {[$inst getBBox] xMax}]]
  set north_gap_right [tcl::mathfunc::min {*}[lmap inst $bank_members(1) {[$inst getBBox] xMin}]]
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { lappend wrong "$name has no pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == 0} { set edge west } elseif {[$box xMax] == $die_width} { set edge east } \
      elseif {[$box yMin] == 0} { set edge south } elseif {[$box yMax] == $die_height} { set edge north } else { set edge none }
    switch -glob $name {
      host_* { set want west; set layers {M4 M6} }
      net_* { set want east; set layers {M4 M6} }
      ring_* - scan_en { set want north; set layers {M5} }
      default { set want south; set layers {M5} }
    }
    if {$edge ne $want} { lappend wrong "$name on $edge edge"; continue }
    if {$layer ni $layers} { lappend wrong "$name on $layer" }
    if {$want in {west east} && ($y < $south_top || $y > $north_bottom)} { lappend wrong "$name outside the middle band" }
    if {$want eq "north" && ($x < $north_gap_left || $x > $north_gap_right)} { lappend wrong "$name outside the gap between banks 0 and 1" }
    if {$name eq "core_clk" && abs($x - $die_width / 2.0) > [$block getDbUnitsPerMicron]} { lappend wrong "core_clk [um [expr {$x - $die_width / 2.0}]] um off the middle" }
    incr placed
  }
  report pins [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced, such as [join [lrange $wrong 0 4] {; }]" : "$placed pins on their edges and layers"}]
}

# Reserved M7 tracks: every third from the block origin carries an obstruction, and no supply shape
check reserved_tracks {
  set m7 [$tech findLayer M7]
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
  set open 0
  set reserved 0
  for {set track 0} {$track < $count} {incr track 3} {
    incr reserved
    if {![dict exists $covered [expr {$origin + $track * $step}]]} { incr open }
  }
  set half [expr {[$m7 getWidth] / 2}]
  set touching 0
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
          set layers [[$box getTechLayer] getName]
        }
        if {"M7" ni $layers} continue
        set first [expr {int(ceil(([$box xMin] - $half - $origin) / double($step)))}]
        set last [expr {int(floor(([$box xMax] + $half - $origin) / double($step)))}]
        for {set track $first} {$track <= $last} {incr track} {
          set centre [expr {$origin + $track * $step}]
          if {$track % 3 == 0 && [$box xMax] > $centre - $half && [$box xMin] < $centre + $half} { incr touching; break }
        }
      }
    }
  }
  report reserved_tracks [expr {$open == 0 && $touching == 0 && $reserved > 0}] \
    "$reserved reserved M7 tracks, $open without an obstruction, $touching supply shapes on them"
}

# Routing layers of the flow
check routing_layers {
  set signal "[setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]"
  set clock "[setting MIN_CLK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]"
  report routing_layers [expr {[setting MAX_ROUTING_LAYER] eq "M7" && [setting MIN_CLK_ROUTING_LAYER] eq "M5"}] \
    "signals on $signal, clock trunks on $clock"
}

# Supply layers: M8 and M9 carry only the grid, and the supply pins sit on M9
check supply_layers {
  set wrong {}
  foreach bterm [$block getBTerms] {
    set power [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$power && $layer ne "M9"} { lappend wrong "[$bterm getName] pin on $layer" }
        if {!$power && $layer in {M8 M9}} { lappend wrong "[$bterm getName] pin on $layer" }
      }
    }
  }
  report supply_layers [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "supply pins on M9, no signal pin on M8 or M9"}]
}

# Scan flops in place of plain flops, each with its enable on scan_en
check scan_flops {
  set excluded [setting SCAN_EXCLUDE]
  set plain {}
  set scan 0
  set unhooked 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master] || [string match DFFHQx* $master]} {
      set skip 0
      foreach pattern $excluded {
        if {[string match $pattern [$inst getName]]} { set skip 1 }
      }
      if {!$skip} { lappend plain [$inst getName] }
    } elseif {[string match SDFH* $master]} {
      incr scan
      if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { incr unhooked }
    }
  }
  report scan_flops [expr {[llength $plain] == 0 && $scan > 0 && $unhooked == 0}] \
    "$scan scan flops, $unhooked without scan_en, [llength $plain] plain flops off the synchronizers[expr {[llength $plain] ? ", such as [lindex $plain 0]" : ""}]"
}

# Scan chains: from each scan_in port through scan flops of one clock to its scan_out port, at most 700 long
proc chain_next {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 20 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set name [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$name eq "SI" && [string match SDFH* $master]} { lappend found [list flop [$iterm getInst]] }
        if {$name eq "A" && [string match BUF* $master]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
      }
    }
    set nets $further
  }
  if {[llength $found] != 1} { return "" }
  return [lindex $found 0]
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

check scan_chains {
  set wrong {}
  set chained 0
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set length 0
    set clocks {}
    set step [chain_next [$bterm getNet]]
    while {[lindex $step 0] eq "flop"} {
      set inst [lindex $step 1]
      incr length
      dict set clocks [clock_of $inst] 1
      if {$length > 5000} break
      set step [chain_next [[$inst findITerm QN] getNet]]
    }
    if {[lindex $step 0] ne "port"} {
      lappend wrong "scan_in\[$index\] ends after $length flops without a scan output"
      continue
    }
    if {[lindex $step 1] ne "scan_out\[$index\]"} { lappend wrong "scan_in\[$index\] ends at [lindex $step 1]" }
    if {$length > 700} { lappend wrong "chain $index holds $length flops" }
    if {[dict size $clocks] != 1} { lappend wrong "chain $index runs on [dict size $clocks] clocks" }
    incr chained $length
    lappend lengths $length
  }
  set scan 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan }
  }
  if {$chained != $scan} { lappend wrong "$chained of $scan scan flops on chains" }
  if {[llength $lengths] == 0} { lappend wrong "no chain" }
  report scan_chains [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $chained scan flops in all"}]
}

# Pin-dense cells keep one free site on each side
check padding {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set crowded 0
  set dense 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set previous {}
    foreach cell $cells {
      lassign $cell left right inst
      if {$previous ne ""} {
        lassign $previous before_left before_right before_inst
        set gap [expr {$left - $before_right}]
        if {$gap < $site_width && ([dense_cell $inst] || [dense_cell $before_inst])} { incr crowded }
      }
      set previous $cell
    }
  }
  foreach inst [$block getInsts] { if {[[$inst getMaster] isCore] && [dense_cell $inst]} { incr dense } }
  report padding [expr {$crowded == 0 && $dense > 0}] "$dense cells with six or more signal pins, $crowded abutting a neighbour"
}

puts "$checks checks, $failures failed"
exit [expr {$failures ? 1 : 0}]
