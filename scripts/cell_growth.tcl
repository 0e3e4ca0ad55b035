# Cells of a layout stage by kind

read_db $::env(GROWTH_DATABASE)
set block [ord::get_db_block]

# Kind of a cell from the name that the flow gives it, or from its master
proc cell_kind {name master} {
  if {[string match TIE* $master]} { return tie }
  foreach {pattern kind} {
    {^clkbuf_} clock_buffer
    {^clkload} clock_buffer
    {_removal_delay$} reset_delay
    {^hold[0-9]+$} hold
    {^rebuffer[0-9]+$} setup_buffer
    {^remap[0-9]+$} setup_logic
    {^(split|clone)[0-9]+$} setup_logic
    {^load_slew[0-9]+$} design_rule
    {^(wire|max_[a-z]+)[0-9]+$} design_rule
    {^input[0-9]+$} port_buffer
    {^output[0-9]+$} port_buffer
    {^scan_out[0-9]+_buffer$} port_buffer
  } {
    if {[regexp $pattern $name]} { return $kind }
  }
  if {[string match ICG* $master]} { return clock_gate }
  return synthesized
}

# Unit of the first named cell that a cell's output reaches, within a few levels
proc cell_unit {inst} {
  set frontier [list $inst]
  for {set level 0} {$level < 6} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} continue
          set name [[$load getInst] getName]
          if {[regexp {^(u_[a-z_]+|gen_bank)[\\\[0-9\]]*\.} $name match unit]} { return $unit }
          lappend next [$load getInst]
        }
        if {[llength [[$iterm getNet] getBTerms]]} { return ports }
      }
    }
    set frontier [lrange $next 0 63]
  }
  return other
}

set kinds [dict create]
set units [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
  incr total
  set kind [cell_kind [$inst getName] $master_name]
  dict incr kinds $kind
  if {$kind ni {synthesized clock_gate tie}} {
    dict incr units "$kind [cell_unit $inst]"
  }
}

puts "cells $total"
foreach kind [lsort [dict keys $kinds]] {
  puts [format "kind %-14s %7d" $kind [dict get $kinds $kind]]
}
foreach key [lsort [dict keys $units]] {
  lassign $key kind unit
  puts [format "unit %-14s %-22s %7d" $kind $unit [dict get $units $key]]
}
