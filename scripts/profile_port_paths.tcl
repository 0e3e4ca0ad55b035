# Path search time from single input ports

set root [file dirname [file dirname [file normalize [info script]]]]
foreach variable {PLATFORM_DIR MACRO_NAMES} {
  if {![info exists ::env($variable)]} { error "$variable is not set" }
}
set platform $::env(PLATFORM_DIR)
set layout [expr {[info exists ::env(PROFILE_DEF)] ? $::env(PROFILE_DEF) : "$root/build/flow/final.def"}]
set constraints [expr {[info exists ::env(PROFILE_SDC)] ? $::env(PROFILE_SDC) : "$root/constraints/stpw_func.sdc"}]
set work [expr {[info exists ::env(PROFILE_WORK)] ? $::env(PROFILE_WORK) : "$root/build/profile_ports"}]

# Check the inputs
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach kind {L SL R} { lappend lefs $platform/lef/asap7sc7p5t_28_${kind}_1x_220121a.lef }
foreach macro $::env(MACRO_NAMES) { lappend lefs $platform/lef/$macro.lef }
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*]
if {![llength $libraries]} { error "no SS Liberty of the LVT and SLVT cells in $platform/lib/NLDM" }
foreach macro $::env(MACRO_NAMES) { lappend libraries $platform/lib/NLDM/$macro.lib }
foreach file [concat $lefs $libraries [list $platform/setRC.tcl $platform/rcx_patterns.rules $layout $constraints]] {
  if {![file readable $file]} { error "cannot read $file" }
}
file mkdir $work

proc step {message} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $message"
  flush stdout
}

# Read the SS libraries
step "reading [llength $libraries] libraries at SS"
foreach library $libraries { read_liberty $library }

# Read the routed layout
step "reading $layout"
foreach lef $lefs { read_lef $lef }
read_def $layout

# Set the via resistance
# The technology LEF has none, so take the platform's estimates, as the hand-off SPEF does.
set tech [[ord::get_db] getTech]
set file [open $platform/setRC.tcl]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]]
close $file
if {![llength $vias]} { error "no via resistance in $platform/setRC.tcl" }
foreach {match via kilohms} $vias {
  [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}

# Extract the wires
# The timer takes the extraction only through a SPEF, so write one for this session and delete it after.
step "extracting the wires"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $work/stpw_[pid].spef
write_spef $spef
read_spef $spef
file delete $spef

# Check the annotation
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation match unannotated]} {
  error "no count of unannotated drivers after extraction"
}
set drivers [llength [get_nets *]]
if {$unannotated > 0.01 * $drivers} { error "$unannotated of about $drivers drivers have no extracted wires" }
step "extracted wires on $drivers nets, $unannotated drivers without"

# Read the constraints with the tree built
step "reading $constraints"
set start [clock milliseconds]
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set slack [sta::worst_slack -max]
step [format "constraints and first update %.0f s, worst setup slack %.1f ps" \
  [expr {([clock milliseconds] - $start) / 1000.0}] $slack]

# Pick the ports
set ports [lsort [lmap port [all_inputs] { get_full_name $port }]]
set sample {net_cmd_ready host_cpl_ready net_rsp_valid host_req_valid scan_in[5] ring_in_data[3]}
for {set index 0} {$index < [llength $ports]} {incr index 400} { lappend sample [lindex $ports $index] }
foreach name $sample {
  if {$name ni $ports} { error "no input port $name" }
}
step "searching from [llength $sample] of [llength $ports] input ports"
puts [format "%-24s %8s %9s %10s" port paths endpoints ms]

# Time the search from each port
set total 0.0
foreach name $sample {
  set start [clock microseconds]
  set paths [sta::find_timing_paths -path_delay min_max -from [get_ports $name] -group_path_count 10000000]
  set time [expr {([clock microseconds] - $start) / 1000.0}]
  set total [expr {$total + $time}]
  set endpoints [llength [lsort -unique [lmap path $paths { get_full_name [$path pin] }]]]
  puts [format "%-24s %8d %9d %10.1f" $name [llength $paths] $endpoints $time]
  flush stdout
}
step [format "total %.1f ms for %d ports" $total [llength $sample]]
