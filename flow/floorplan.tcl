# Macro placement

source [file join [file dirname [info script]] geometry.tcl]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

# Keep the macro's M4 pins on the M4 tracks, rounding down so that a north bank stays inside the core
proc put {name x y orientation} {
  set pitch [um [[[[ord::get_db] getTech] findLayer M4] getPitch]]
  set y [expr {floor($y / $pitch + 1e-6) * $pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Sort the macros of each bank by the bank index in their hierarchy
foreach master {fakeram7_64x256 fakeregfile_32x46} {
  foreach name [macros_of $master] {
    if {![regexp {bank[^\[\\]*\\?\[([0-9]+)} $name -> bank]} {
      utl::error FLW 911 "floorplan: $name has no bank index"
    }
    lappend bank_macros($master,$bank) $name
  }
}

# Banks: 0 and 1 on the north edge, 2 and 3 on the south edge, even banks to the west.
# Each bank is two columns of two data macros. A pair (the low and high halves of one line) stands in one
# column, 0.96 um apart, and both columns turn their pin edges to the vertical channel between them.
foreach bank {0 1 2 3} {
  set north [expr {$bank < 2}]
  set west [expr {$bank % 2 == 0}]
  set left [expr {$west ? $core_left : $core_right - $bank_width}]
  set bottom [expr {$north ? $core_top - $bank_height : $core_bottom}]
  set channel_left [expr {$left + $data_width}]
  set channel_right [expr {$channel_left + $channel_width}]

  set data [lsort -dictionary $bank_macros(fakeram7_64x256,$bank)]
  if {[llength $data] != 4} {
    utl::error FLW 912 "floorplan: bank $bank has [llength $data] data macros"
  }
  foreach name $data slot {0 1 2 3} {
    set column [expr {$slot / 2}]
    set row [expr {$slot % 2}]
    set y [expr {$bottom + $row * ($data_height + $data_gap)}]
    if {$column == 0} {
      put $name $left $y MY
    } else {
      put $name $channel_right $y R0
    }
  }

  # Tags at the channel mouth on the middle-band side, pins facing the mouth
  set tags [lsort -dictionary $bank_macros(fakeregfile_32x46,$bank)]
  set y [expr {$north ? $bottom - $macro_halo - $tag_height : $bottom + $bank_height + $macro_halo}]
  put [lindex $tags 0] [expr {$channel_left - $tag_width}] $y MY
  put [lindex $tags 1] $channel_right $y R0
}

# Window table in the north gap, stacked just above the band, pins facing east.
# The band keeps no macro, because every macro there stood in a cut that the banks' and ports' buses cross.
set gap_middle [expr {($core_left + $core_right) / 2}]
foreach name [macros_of fakeram7_128x64] row {0 1} {
  put $name [expr {$gap_middle - $window_width / 2}] [expr {$band_top + $macro_halo + $row * ($window_height + $macro_halo)}] MY
}

# Store-data and byte-enable register files in the south gap, three columns of three, pins facing west
set store_gap 6
set store_columns 3
set store_span [expr {$store_columns * $store_width + ($store_columns - 1) * $store_gap}]
set store_left [expr {$gap_middle - $store_span / 2}]
foreach name [macros_of fakeregfile_64x64] slot {0 1 2 3 4 5 6 7 8} {
  set column [expr {$slot % $store_columns}]
  set row [expr {$slot / $store_columns}]
  set x [expr {$store_left + $column * ($store_width + $store_gap)}]
  set y [expr {$band_bottom - $macro_halo - ($row + 1) * ($store_height + $macro_halo)}]
  put $name $x $y R0
}
