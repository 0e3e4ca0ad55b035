# Bank channels and the slots between banks

source [file join [file dirname [info script]] rules.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
set halo [dbu $::env(MACRO_ROWS_HALO_X)]
set core [$block getCoreArea]

# Find each bank's channel between its two macro columns, and its mouth on the middle-band side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {![regexp {bank[^\[\\]*\\?\[([0-9]+)} [$inst getName] -> bank]} {
    utl::error FLW 961 "repeaters: [$inst getName] has no bank index"
  }
  lappend bank_macros($bank) $inst
}
foreach bank [lsort [array names bank_macros]] {
  set boxes [lmap inst $bank_macros($bank) {$inst getBBox}]
  set middle [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2}]
  set channel_left [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box xMax] < $middle ? [$box xMax] : 0}}]]
  set channel_right [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box xMin] > $middle ? [$box xMin] : 1e12}}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set north [expr {$top >= [$core yMax] - $halo}]
  set mouth($bank) [list [expr {$channel_left + $halo}] [expr {$channel_right - $halo}] \
    [expr {$north ? $bottom - $halo : $top + $halo}] $north]
}

# Split every net that reaches the write data pins of more than one bank. The write line goes to all
# sixteen data macros, and a Steiner tree of one net runs it across the inner macro columns at the height
# of the pins. A repeater for each bank at its channel mouth turns that into one run in the middle band and
# one down each channel.
set master [$db findMaster BUFx4f_ASAP7_75t_L]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  array unset loads
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "fakeram7_64x256" || ![string match wd_in* [[$iterm getMTerm] getName]]} continue
    regexp {bank[^\[\\]*\\?\[([0-9]+)} [$inst getName] -> bank
    lappend loads($bank) $iterm
  }
  if {[array size loads] < 2} continue
  foreach bank [array names loads] {
    set name "bank${bank}_write_repeater$split"
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_line"]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    foreach iterm $loads($bank) {
      $iterm disconnect
      $iterm connect $output
    }
    $repeater setDoNotTouch 1
    lappend repeaters($bank) $repeater
  }
  incr split
}

# Cells already placed (taps), which the repeaters must avoid
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} { lappend fixed_boxes [$inst getBBox] }
}

proc taken_intervals {row boxes} {
  set box [$row getBBox]
  set taken {}
  foreach cell $boxes {
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  return $taken
}

# Place each bank's repeaters in the rows at its mouth, nearest rows first, with two free sites between them
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set stride [expr {[$master getWidth] + 2 * $site_width}]
foreach bank [lsort [array names repeaters]] {
  lassign $mouth($bank) left right edge north
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < ($right - $left) / 2 || [$box xMin] > ($left + $right) / 2 || [$box xMax] < ($left + $right) / 2} continue
    if {$north ? [$box yMax] > $edge : [$box yMin] < $edge} continue
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $edge)}] $row]
  }
  set pending $repeaters($bank)
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set origin [lindex [$row getOrigin] 0]
    set taken [taken_intervals $row $fixed_boxes]
    set row_box [$row getBBox]
    set start [expr {max($left, [$row_box xMin])}]
    set end [expr {min($right, [$row_box xMax])}]
    set x [expr {$origin + int(ceil(($start - $origin) / double($site_width))) * $site_width}]
    while {[llength $pending] && $x + [$master getWidth] <= $end} {
      set clear 1
      foreach interval $taken {
        if {$x < [lindex $interval 1] + $site_width && $x + [$master getWidth] + $site_width > [lindex $interval 0]} { set clear 0 }
      }
      if {$clear} {
        set repeater [lindex $pending 0]
        set pending [lrange $pending 1 end]
        $repeater setOrient [$row getOrient]
        $repeater setLocation $x [lindex [$row getOrigin] 1]
        $repeater setPlacementStatus FIRM
      }
      incr x $stride
    }
    if {![llength $pending]} break
  }
  if {[llength $pending]} {
    utl::error FLW 962 "repeaters: [llength $pending] of bank $bank's repeaters found no site at its mouth"
  }
}
utl::info FLW 963 "repeaters: $split nets split at the mouths of [array size repeaters] banks"
