# Abstract check against the routed block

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

foreach variable {ABSTRACT_LEF ABSTRACT_DEF PLATFORM_DIR MACRO_NAMES} {
  if {![info exists ::env($variable)]} { give_up "$variable is not set" }
}
foreach file [list $::env(ABSTRACT_LEF) $::env(ABSTRACT_DEF)] {
  if {![file readable $file]} { give_up "cannot read $file" }
}

# Routed block
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACRO_NAMES) { read_lef $platform/lef/$macro.lef }
puts "reading the routed block $::env(ABSTRACT_DEF)"
if {[catch {read_def $::env(ABSTRACT_DEF)} message]} { give_up "cannot load $::env(ABSTRACT_DEF): $message" }
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Abstract, read back as a library cell
puts "reading the abstract $::env(ABSTRACT_LEF)"
if {[catch {read_lef $::env(ABSTRACT_LEF)} message]} { give_up "cannot read $::env(ABSTRACT_LEF): $message" }
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} { give_up "$::env(ABSTRACT_LEF) has no macro [$block getName]" }

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc box_list {box} {
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Boxes of a pin of the abstract, as {layer xMin yMin xMax yMax}
proc pin_boxes {terminal} {
  set boxes {}
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] { lappend boxes [box_list $box] }
  }
  return [lsort -unique $boxes]
}

check outline {
  set faults [expr {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] || [$die xMin] != 0 || [$die yMin] != 0}]
  report outline $faults "size [microns [$master getWidth]] by [microns [$master getHeight]] um against a die of [microns [$die dx]] by [microns [$die dy]] um at ([microns [$die xMin]], [microns [$die yMin]])"
}

# Every signal port of the block is a pin of the abstract with the same direction, layer and place
check signal_pins {
  set faults 0
  set examples {}
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signals
    set name [$bterm getName]
    set terminal [$master findMTerm $name]
    if {$terminal eq "NULL"} {
      set fault "$name missing"
    } else {
      set expected {}
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend expected [box_list $box] }
      }
      set found [pin_boxes $terminal]
      set fault ""
      if {[$terminal getIoType] ne [$bterm getIoType]} {
        set fault "$name is [$terminal getIoType], not [$bterm getIoType]"
      } elseif {$found ne [lsort -unique $expected]} {
        set fault "$name at $found, not [lsort -unique $expected]"
      }
    }
    if {$fault ne ""} {
      incr faults
      if {[llength $examples] < 3} { lappend examples $fault }
    }
  }
  set extra 0
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND} && [$block findBTerm [$terminal getName]] eq "NULL"} { incr extra }
  }
  if {$signals == 0} { error "the block has no signal port" }
  report signal_pins [expr {$faults + $extra}] \
    "faults among $signals signal ports, $extra pins that the block lacks[expr {[llength $examples] ? ", such as [join $examples {; }]" : ""}]"
}

# VDD and VSS: the block's M9 pins and its M8 straps
check supply_pins {
  set faults {}
  foreach {name use} {VDD POWER VSS GROUND} {
    set terminal [$master findMTerm $name]
    set net [$block findNet $name]
    if {$terminal eq "NULL"} { lappend faults "$name missing"; continue }
    if {$net eq "NULL"} { error "the block has no net $name" }
    if {[$terminal getSigType] ne $use} { lappend faults "$name is [$terminal getSigType], not $use" }
    set found [pin_boxes $terminal]
    foreach layer {M8 M9} {
      set expected {}
      foreach special [$net getSWires] {
        foreach box [$special getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} { lappend expected [box_list $box] }
        }
      }
      set expected [lsort -unique $expected]
      set on_layer [lsearch -all -inline -index 0 $found $layer]
      if {![llength $expected]} { error "the block's $name has no strap on $layer" }
      if {$on_layer ne $expected} { lappend faults "$name has [llength $on_layer] boxes on $layer where the block has [llength $expected]" }
    }
    set others [lsearch -all -inline -not -regexp $found {^M[89] }]
    if {[llength $others]} { lappend faults "$name has [llength $others] boxes below M8" }
  }
  report supply_pins [llength $faults] "faults[expr {[llength $faults] ? ": [join $faults {; }]" : ""}]"
}

# M1 to M6 are blocked over the whole die, nothing above M7 is
set obstructions {}
foreach box [$master getObstructions] { dict lappend obstructions [[$box getTechLayer] getName] $box }

check obstructions {
  set faults {}
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set whole 0
    foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
      if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} { set whole 1 }
    }
    if {!$whole} { lappend faults "$layer not blocked over the die" }
  }
  foreach layer [dict keys $obstructions] {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend faults "obstruction on $layer" }
  }
  report obstructions [llength $faults] "faults[expr {[llength $faults] ? ": [join $faults {; }]" : ""}]"
}

# M7: every third track from the block origin stays open for a top wire at its spacing, and the rest is blocked
check reserved_tracks {
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} { error "no M7 tracks" }
  lassign [$grid getGridPatternX 0] origin count step
  set open_half [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set centres {}
  for {set track 0} {$track < $count} {incr track 3} { lappend centres [expr {$origin + $track * $step}] }
  set boxes [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
  if {![llength $boxes]} { error "no M7 obstruction" }

  # Obstructions over a reserved track, and obstructions short of the die's height
  set covered 0
  set short 0
  set spans {}
  set examples {}
  foreach box $boxes {
    set x1 [$box xMin]
    set x2 [$box xMax]
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} { incr short }
    lappend spans [list $x1 $x2]
    set first [expr {max(0, int(ceil(($x1 - $open_half - $origin) / double(3 * $step))))}]
    set last [expr {min([llength $centres] - 1, int(floor(($x2 + $open_half - $origin) / double(3 * $step))))}]
    for {set index $first} {$index <= $last} {incr index} {
      set centre [lindex $centres $index]
      if {$x2 > $centre - $open_half && $x1 < $centre + $open_half} {
        incr covered
        if {[llength $examples] < 3} { lappend examples "M7 obstruction [microns $x1] to [microns $x2] over the track at x [microns $centre]" }
      }
    }
  }

  # Openings between the obstructions, each of which must lie within one reserved track's strip
  set left [$die xMin]
  set wide 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x1 x2
    if {$x1 > $left} {
      set index [expr {round((($left + $x1) / 2.0 - $origin) / double(3 * $step))}]
      set centre [lindex $centres [expr {max(0, min([llength $centres] - 1, $index))}]]
      if {$left < $centre - $open_half || $x1 > $centre + $open_half} {
        incr wide
        if {[llength $examples] < 3} { lappend examples "M7 open from [microns $left] to [microns $x1]" }
      }
    }
    set left [expr {max($left, $x2)}]
  }
  if {$left < [$die xMax]} {
    set centre [lindex $centres end]
    if {$left < $centre - $open_half || [$die xMax] > $centre + $open_half} { incr wide }
  }
  report reserved_tracks [expr {$covered + $short + $wide}] \
    "faults: $covered obstructions over the [llength $centres] reserved M7 tracks, $short short of the die, $wide openings off them[expr {[llength $examples] ? ", such as [join $examples {; }]" : ""}]"
}

puts "$checks checks, $failures failed"
exit [expr {$failures ? 1 : 0}]
