# Threshold recovery before legalization

source [file join [file dirname [info script]] rules.tcl]

# Give the spare slack of passing paths back as LVT cells, which holds the SLVT share under 28%
estimate_parasitics -placement
repair_timing -recover_power 100
