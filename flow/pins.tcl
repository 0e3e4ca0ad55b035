# Pin placement

source [file join [file dirname [info script]] geometry.tcl]

# Spread pins evenly from one end of an edge segment to the other, alternating between the given layers
proc spread_pins {pins edge from to layers} {
  set count [llength $pins]
  set step [expr {($to - $from) / double($count)}]
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list [um [$die xMax]] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [um [$die yMax]]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Interleave two buses bit by bit, so that both span the whole segment
proc interleave {first second} {
  set merged {}
  foreach a $first b $second {
    if {$a ne ""} { lappend merged $a }
    if {$b ne ""} { lappend merged $b }
  }
  return $merged
}

# Host interface on the west edge, within the middle band
set host_control {host_req_valid host_req_ready host_req_write host_cpl_valid host_cpl_ready}
set host_pins [concat \
  [interleave [bus host_req_data 256] [bus host_cpl_data 256]] \
  [bus host_req_be 64] \
  [interleave [bus host_req_tag 8] [bus host_cpl_tag 8]] $host_control [bus host_cpl_status 2] \
  [bus host_req_addr 64] \
  [interleave [lrange [bus host_req_data 512] 256 end] [lrange [bus host_cpl_data 512] 256 end]]]
spread_pins $host_pins west $band_bottom $band_top {M4 M6}

# Network interface on the east edge, within the middle band
set net_control {net_cmd_valid net_cmd_ready net_cmd_put net_rsp_valid net_rsp_ready net_rsp_err}
set net_pins [concat \
  [interleave [bus net_cmd_data 256] [bus net_rsp_data 256]] \
  [bus net_cmd_be 64] \
  [interleave [bus net_cmd_tag 8] [bus net_rsp_tag 8]] $net_control [bus net_cmd_node 16] \
  [bus net_cmd_addr 64] \
  [interleave [lrange [bus net_cmd_data 512] 256 end] [lrange [bus net_rsp_data 512] 256 end]]]
spread_pins $net_pins east $band_bottom $band_top {M4 M6}

# Register ring on the north edge, between banks 0 and 1. scan_en enters here beside the ring station,
# because its paths into the ring clock's flops are bounded to one core period counted from the core flops'
# mean clock arrival, which leaves no time to cross the die, while the core flops' own latency counts for
# theirs (r47).
set ring_pins [concat [bus ring_in_data 16] ring_in_frame ring_clk ring_rst_n scan_en ring_out_frame [bus ring_out_data 16]]
spread_pins $ring_pins north $gap_left $gap_right {M5}

# Clock, reset and the other test ports on the south edge, between banks 2 and 3, with core_clk at the middle
set middle [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -force_to_die_boundary
set scan_pins [interleave [bus scan_in 64] [bus scan_out 64]]
spread_pins [concat [lrange $scan_pins 0 63] core_rst_n test_mode] south $gap_left [expr {$middle - 1}] {M5}
spread_pins [lrange $scan_pins 64 end] south [expr {$middle + 1}] $gap_right {M5}
