# Placement settings

source [file join [file dirname [info script]] rules.tcl]
