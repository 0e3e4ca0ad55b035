# Wiring count after detailed routing

source $::env(PNR_COMMANDS)

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
set faults [wiring_faults]
utl::info FLW 941 "route: $unrouted signal nets without wires, $faults wiring faults"
