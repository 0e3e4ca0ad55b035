# Scan chains restitched by clock leaf

set block [ord::get_db_block]
set chain_count 64
set longest_chain 700
set band [expr {round(10.0 * [$block getDbUnitsPerMicron])}]

# Port that clocks a net, through clock gates and buffers
proc clock_port {net} {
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

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Scan inputs and scan output ports that a net reaches through buffers and inverters. Timing repair buffers some
# scan links with inverter pairs, and a link with an odd count would turn the polarity that the chain file implies.
proc scan_sinks {net} {
  set sinks {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend sinks [list $bterm $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend sinks [list $iterm $inversions] }
        continue
      }
      if {![is_buffer $inst]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend queue [list $output [expr {$inversions + [string match INV* [[$inst getMaster] getName]]}]]
    }
  }
  foreach sink $sinks {
    if {[lindex $sink 1] % 2} {
      utl::error FLW 970 "restitch: a scan link has an odd number of inverters"
    }
  }
  return [lmap sink $sinks {lindex $sink 0}]
}

proc leaf_changes {members} {
  set changes 0
  set previous ""
  foreach inst $members {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} { incr changes }
    set previous $leaf
  }
  return $changes
}

proc chain_length {members} {
  set length 0
  set previous ""
  foreach inst $members {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      lassign $previous px py
      incr length [expr {abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return $length
}

# Trace the chains as they stand, from each scan input port to its scan output port
set changes_before 0
set wire_before 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 971 "restitch: no port scan_in\[$chain\]"
  }
  set sinks [scan_sinks [$port getNet]]
  if {[llength $sinks] != 1 || [[lindex $sinks 0] getTypeName] ne "dbITerm"} {
    utl::error FLW 972 "restitch: scan_in\[$chain\] reaches [llength $sinks] scan inputs, not one"
  }
  set head($chain) [[lindex $sinks 0] getNet]
  set inst [[lindex $sinks 0] getInst]
  set members {}
  while {1} {
    lappend members $inst
    if {[llength $members] > $longest_chain} {
      utl::error FLW 973 "restitch: chain $chain runs past $longest_chain flops"
    }
    set sinks [scan_sinks [[$inst findITerm QN] getNet]]
    if {[llength $sinks] != 1} {
      utl::error FLW 974 "restitch: [$inst getName] on chain $chain reaches [llength $sinks] scan inputs or outputs, not one"
    }
    set sink [lindex $sinks 0]
    if {[$sink getTypeName] eq "dbBTerm"} break
    set inst [$sink getInst]
  }
  if {[$sink getName] ne "scan_out\[$chain\]"} {
    utl::error FLW 975 "restitch: chain $chain ends at [$sink getName]"
  }

  # Move the input of the port's own buffer where it has one, else the port itself
  set tail($chain) $sink
  set port_net [$sink getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [is_buffer $driver] && [llength [$port_net getITerms]] == 1} {
      set tail($chain) [$driver findITerm A]
    }
  }
  set clock [clock_port [[[lindex $members 0] findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 976 "restitch: no clock port found for [[lindex $members 0] getName]"
  }
  lappend chains($clock) $chain
  lappend flops($clock) {*}$members
  incr changes_before [leaf_changes $members]
  incr wire_before [chain_length $members]
}

# Group each clock's flops by the net at their clock pins, and order the groups in a snake over horizontal bands
# by their centroids
set changes_after 0
set wire_after 0
set report {}
set excluded $::env(SCAN_EXCLUDE)
foreach clock [lsort [array names flops]] {
  array unset groups
  foreach inst $flops($clock) {
    lappend groups([[$inst findITerm CLK] getNet]) $inst
  }
  set keyed {}
  foreach leaf [array names groups] {
    set sum_x 0
    set sum_y 0
    foreach inst $groups($leaf) {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $groups($leaf)]
    set row [expr {$sum_y / $count / $band}]
    set along [expr {$row % 2 ? -$sum_x / $count : $sum_x / $count}]
    lappend keyed [list $row $along $leaf]
  }
  set ordered {}
  set last ""
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $entry row along leaf
    set left {}
    foreach inst $groups($leaf) {
      lappend left [list {*}[$inst getLocation] $inst]
    }

    # Enter the group at the flop nearest the one before it, or at its end against the direction of the band,
    # and walk on to the nearest flop left
    if {$last eq ""} {
      set left [lsort -integer -index 0 $left]
      set last [lrange [lindex $left [expr {$row % 2 ? "end" : 0}]] 0 1]
    }
    while {[llength $left]} {
      lassign $last last_x last_y
      set nearest 0
      set best -1
      set index 0
      foreach member $left {
        set distance [expr {abs([lindex $member 0] - $last_x) + abs([lindex $member 1] - $last_y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
      set member [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lappend ordered [lindex $member 2]
      set last [lrange $member 0 1]
    }
  }

  # Cut the order into the clock's chains, balanced
  set count [llength $ordered]
  set parts [llength $chains($clock)]
  if {$count > $parts * $longest_chain} {
    utl::error FLW 977 "restitch: $count flops on $clock need more than $parts chains of $longest_chain"
  }
  for {set part 0} {$part < $parts} {incr part} {
    set chain [lindex [lsort -integer $chains($clock)] $part]
    set members [lrange $ordered [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    foreach pattern $excluded {
      if {[string match $pattern [[lindex $members end] getName]]} {
        utl::error FLW 978 "restitch: chain $chain would end on the synchronizer stage [[lindex $members end] getName]"
      }
    }
    lappend report [list $chain $clock [llength $members] $members]
    incr changes_after [leaf_changes $members]
    incr wire_after [chain_length $members]
  }
}

# Scan input port to the first flop, each flop's output to the next one's scan input, the last flop to the
# scan output port or its buffer
foreach entry $report {
  lassign $entry chain clock length members
  set previous $head($chain)
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail($chain) disconnect
  $tail($chain) connect $previous
}

# Give each scan output port that had no buffer of its own one beside its pin, so that the port never shares
# the last flop's net with the logic that the flop drives
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set port_buffers 0
foreach entry $report {
  set chain [lindex $entry 0]
  set port $tail($chain)
  if {[$port getTypeName] ne "dbBTerm"} continue
  set flop_net [$port getNet]
  set port_net [odb::dbNet_create $block "scan_out${chain}_port"]
  $port disconnect
  $port connect $port_net
  set buffer [odb::dbInst_create $block $port_buffer "scan_out${chain}_buffer"]
  [$buffer findITerm A] connect $flop_net
  [$buffer findITerm Y] connect $port_net
  set pin [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
if {$port_buffers} { global_connect }

# Remove buffers and inverters that now drive nothing
set removed_total 0
set removed 1
while {$removed} {
  set unused {}
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      lappend unused $inst
    }
  }
  foreach inst $unused {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  set removed [llength $unused]
  incr removed_total $removed
}

# Write the chains for the shift simulation
set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach entry [lsort -integer -index 0 $report] {
  lassign $entry number clock length members
  puts $handle "chain $number clock $clock length $length in scan_in\[$number\] out scan_out\[$number\]"
  foreach inst $members { puts $handle "  [$inst getName]" }
}
close $handle

set dbu [$block getDbUnitsPerMicron]
set lengths [lmap entry $report {lindex $entry 2}]
utl::info FLW 979 "restitch: [llength $report] chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
 leaf changes $changes_before before and $changes_after after, flop to flop distance\
 [format %.0f [expr {$wire_before / double($dbu)}]] um before and [format %.0f [expr {$wire_after / double($dbu)}]] um after,\
 $removed_total buffers removed, $port_buffers scan output buffers added"
