# Netlist of the routed block

foreach variable {VIEWS_DATABASE VIEWS_VERILOG} {
  if {![info exists ::env($variable)]} { error "views_netlist: $variable is not set" }
}
read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]

# Find the physical-only masters: taps, fill and decaps have supply pins alone
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}
set left_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} { incr left_out }
}
puts "views_netlist: $left_out physical-only cells of [llength $physical] masters left out"

# Write the logic without them
write_verilog -remove_cells $physical $::env(VIEWS_VERILOG)
puts "views_netlist: wrote $::env(VIEWS_VERILOG)"
