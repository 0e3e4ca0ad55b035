# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count 64
set longest_chain 700
set band_height 10.0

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

# Group the scan flops by clock, one clock per chain
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 941 "stitch: no clock port found for [$inst getName]"
  }
  lappend flops($clock) $inst
}

# Share the chains out by flop count, each domain getting enough to stay within the longest chain
set total 0
foreach clock [array names flops] { incr total [llength $flops($clock)] }
set spare $chain_count
foreach clock [lsort [array names flops]] {
  set chains($clock) [expr {int(ceil([llength $flops($clock)] / double($longest_chain)))}]
  incr spare -$chains($clock)
}
if {$spare < 0} {
  utl::error FLW 942 "stitch: $total flops need more than $chain_count chains of $longest_chain"
}
foreach clock [lsort [array names flops]] {
  set share [expr {int(floor($spare * [llength $flops($clock)] / double($total)))}]
  incr chains($clock) $share
}
set given 0
foreach clock [array names chains] { incr given $chains($clock) }
set largest [lindex [lsort -decreasing -integer -stride 2 -index 1 [array get chains]] 0]
incr chains($largest) [expr {$chain_count - $given}]

# Order each domain's flops in a snake over horizontal bands, and cut the order into chains
set band [expr {round($band_height * [$block getDbUnitsPerMicron])}]
set chain 0
set report {}
foreach clock [lsort [array names flops]] {
  set keyed {}
  foreach inst $flops($clock) {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set count [llength $ordered]
  for {set part 0} {$part < $chains($clock)} {incr part} {
    set first [expr {$part * $count / $chains($clock)}]
    set last [expr {($part + 1) * $count / $chains($clock) - 1}]
    set members [lrange $ordered $first $last]

    # Scan input port to the first flop, each flop's output to the next one's scan input
    set previous [$block findNet "scan_in\[$chain\]"]
    if {$previous eq "NULL"} {
      utl::error FLW 943 "stitch: no net scan_in\[$chain\]"
    }
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Last flop to the scan output port, in place of the tie that held it low
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
    if {$driver eq "" || ![regexp {^(TIELO|BUF)} [$driver getName]]} {
      utl::error FLW 944 "stitch: scan_out\[$chain\] is driven by neither a tie nor a buffer"
    }
    $port disconnect
    $port connect $previous
    lappend report [list $chain $clock [llength $members] [lmap inst $members {$inst getName}]]
    incr chain
  }
}

# Remove ties and buffers that now drive nothing
set removed 1
while {$removed} {
  set unused {}
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set output [$iterm getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        lappend unused $inst
      }
    }
  }
  foreach inst $unused { odb::dbInst_destroy $inst }
  set removed [llength $unused]
}

# Write the chains for the shift simulation
set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach entry $report {
  lassign $entry number clock length members
  puts $handle "chain $number clock $clock length $length in scan_in\[$number\] out scan_out\[$number\]"
  foreach name $members { puts $handle "  $name" }
}
close $handle

set lengths [lmap entry $report {lindex $entry 2}]
utl::info FLW 946 "stitch: $chain chains, [join [lmap clock [lsort [array names chains]] {string cat "$chains($clock) on $clock"}] {, }], lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
