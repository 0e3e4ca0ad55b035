# Clock gates split beside their registers

set block [ord::get_db_block]
set gate_group_size 16
set ::clock_gate_test_ports {scan_en test_mode}

# Whether an input port other than a test port reaches the net through logic alone
proc port_fed {net} {
  set nets [list $net]
  set seen [dict create [$net getId] 1]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $::clock_gate_test_ports} { return 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[[$driver getMaster] isSequential]} continue
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set id [[$input getNet] getId]
        if {[dict exists $seen $id]} continue
        dict set seen $id 1
        lappend nets [$input getNet]
      }
    }
  }
  return 0
}

# Cut a set of clock pins in halves across the longer side of their box, until each part is small enough
proc split_pins {pins limit} {
  if {[llength $pins] <= $limit} { return [list $pins] }
  set keyed {}
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend keyed [list $x $y $pin]
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap entry [lsort -integer -index [expr {$wide ? 0 : 1}] $keyed] {lindex $entry 2}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_pins [lrange $sorted $half end] $limit]
}

# Place a cell at the middle of the pins that it clocks
proc place_among {inst pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $inst setPlacementStatus PLACED
}

# Split each large gate whose enable starts at an input port. The tree builder puts a gate that clocks
# hundreds of registers near the root, where its enable, which the port budget already shortens, has a
# third of the period left; a gate for each group of nearby registers sits one level above them.
set split_count 0
set gates_split {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] <= $gate_group_size} continue
  if {![port_fed [[$inst findITerm ENA] getNet]]} continue

  set groups [split_pins $sinks $gate_group_size]
  place_among $inst [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $master "[$inst getName]_split$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_split$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_among $clone $group
  }
  lappend gates_split "[$inst getName] ([llength $sinks] registers, [llength $groups] gates)"
  incr split_count
}
utl::info FLW 971 "clock gates: $split_count split by their registers[expr {$split_count ? ": [join $gates_split {, }]" : ""}]"
if {$split_count} {
  global_connect
  detailed_placement
}
