# Timing model against the flat routed block

foreach variable {COMPARE_VIEW COMPARE_CORNER COMPARE_NETLIST COMPARE_WORK PLATFORM_DIR MACRO_NAMES} {
  if {![info exists ::env($variable)]} { error "compare_views: $variable is not set" }
}
set view $::env(COMPARE_VIEW)
set corner [string toupper $::env(COMPARE_CORNER)]
set work $::env(COMPARE_WORK)
set platform $::env(PLATFORM_DIR)
file mkdir $work

# Ports compared, each with its clock; a bus counts by its worst bit
set inputs {host_req_valid core_clk host_cpl_ready core_clk net_rsp_tag[*] core_clk net_rsp_data[*] core_clk net_cmd_ready core_clk ring_in_frame ring_clk}
set outputs {net_cmd_valid core_clk host_cpl_valid core_clk host_cpl_tag[*] core_clk host_cpl_data[*] core_clk ring_out_frame ring_clk}
set periods {core_clk 709 ring_clk 4000}
set setup_uncertainty 25
set hold_uncertainty 8

# Ports of the block, as declared in the netlist's module header
proc module_ports {netlist} {
  set ports {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;} $line match direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[llength $ports] && [regexp {^\s*\w+\s+\S+\s*\(} $line]} {
      break
    }
  }
  close $file
  if {![llength $ports]} { error "compare_views: no ports in $netlist" }
  return $ports
}

if {$view eq "flat"} {
  # Flat block on its cells and extracted wires, with the macros' own derates
  foreach variable {COMPARE_SPEF} {
    if {![info exists ::env($variable)]} { error "compare_views: $variable is not set" }
  }
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*] {
    read_liberty $library
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $::env(COMPARE_NETLIST)
  link_design stpw
  read_spef $::env(COMPARE_SPEF)
  set macros [get_lib_cells [lmap macro $::env(MACRO_NAMES) {string cat */$macro}]]
  set_timing_derate -cell_delay -early 0.90 $macros
  set_timing_derate -cell_delay -late 1.10 $macros
} elseif {$view eq "model"} {
  # The model as one cell, between ports of the same names
  if {![info exists ::env(COMPARE_LIB)]} { error "compare_views: COMPARE_LIB is not set" }
  read_liberty $::env(COMPARE_LIB)
  set ports [module_ports $::env(COMPARE_NETLIST)]
  set harness $work/harness.v
  set file [open $harness w]
  puts $file "module stpw_harness ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  puts $file "  stpw u_block ([join [lmap port $ports {string cat .[lindex $port 2] ( [lindex $port 2] )}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $harness
  link_design stpw_harness
} else {
  error "compare_views: COMPARE_VIEW is flat or model, not $view"
}

# Same constraints for both: each compared port at the clock's edge, the tree propagated, and the derates of the
# constraints. The model carries them in its checks, and its clock-to-output arcs take them here as a cell's would.
foreach {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_load 4 [all_outputs]
foreach {pattern clock} $inputs {
  set_input_delay -clock $clock -max 0 [get_ports $pattern]
  set_input_delay -clock $clock -min 0 [get_ports $pattern]
}
foreach {pattern clock} $outputs {
  set_output_delay -clock $clock -max 0 [get_ports $pattern]
  set_output_delay -clock $clock -min 0 [get_ports $pattern]
}

# Worst slack of the paths from or to the ports, and where the worst path starts and ends
proc worst {side direction pattern} {
  set paths [find_timing_paths $direction [get_ports $pattern] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "compare_views: no $side path $direction $pattern" }
  set path [lindex [lsort -real -index 0 [lmap path $paths {list [sta::time_sta_ui [$path slack]] $path}]] 0]
  set ends [lmap end {startpoint endpoint} {get_full_name [get_property [lindex $path 1] $end]}]
  puts "compare_views: $side $direction $pattern [format %.1f [lindex $path 0]] ps, [join $ends { to }]"
  lindex $path 0
}

# Setup and hold at an input, and the latest and earliest clock to an output, against the clock's edge at its port
set figures {}
foreach {pattern clock} $inputs {
  set period [dict get $periods $clock]
  dict set figures "$pattern setup" [expr {$period - $setup_uncertainty - [worst max -from $pattern]}]
  dict set figures "$pattern hold" [expr {-[worst min -from $pattern] - $hold_uncertainty}]
}
foreach {pattern clock} $outputs {
  set period [dict get $periods $clock]
  dict set figures "$pattern clock_to_output_max" [expr {$period - $setup_uncertainty - [worst max -to $pattern]}]
  dict set figures "$pattern clock_to_output_min" [expr {[worst min -to $pattern] + $hold_uncertainty}]
}

set record $work/${view}_[string tolower $corner].txt
set file [open $record w]
dict for {name value} $figures { puts $file [list $name [format %.1f $value]] }
close $file
puts "compare_views: $view at $corner written to $record"

# The model's run prints both sides
if {$view eq "model"} {
  set file [open $work/flat_[string tolower $corner].txt]
  set flat [read $file]
  close $file
  puts [format "%-5s %-38s %9s %9s %9s" corner figure flat model "model-flat"]
  dict for {name value} $flat {
    if {![dict exists $figures $name]} { error "compare_views: the model has no figure $name" }
    set model [dict get $figures $name]
    puts [format "%-5s %-38s %9.1f %9.1f %9.1f" $corner $name $value $model [expr {$model - $value}]]
  }
}
