# Detailed routing settings

source [file join [file dirname [info script]] rules.tcl]
source $::env(PNR_COMMANDS)

# Hold the clock trunks to M5 to M7 in detailed routing as well, since the clock range of set_routing_layers
# binds only the global router. Trunks are the clock nets that reach no register or macro; they are followed
# from the clock ports through buffers, inverters and clock gates.
set block [ord::get_db_block]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
  }
}
set visited {}
set trunks {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|ICG|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      incr sinks
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  if {$sinks == 0} { lappend trunks [$net getName] }
}
hold_net_layers [get_nets $trunks] M5-M7
utl::info FLW 942 "route: [llength $trunks] clock trunk nets held to M5-M7"

# Fill the rows before routing. The decap cells carry M1 obstructions, which a fill after routing would lay
# under finished wires.
filler_placement $::env(FILL_CELLS)
check_placement
