# Clock tree settings

source [file join [file dirname [info script]] rules.tcl]

# Estimate clock wires as M5, on which the trunks are routed
set_wire_rc -clock -layer M5
