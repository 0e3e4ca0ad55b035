# Parasitics of the routed block, as sign-off extracts them

foreach variable {VIEWS_DEF VIEWS_SPEF PLATFORM_DIR MACRO_NAMES} {
  if {![info exists ::env($variable)]} { error "views_parasitics: $variable is not set" }
}
set platform $::env(PLATFORM_DIR)

# Routed block from its DEF, on the kit's layers and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $library }
foreach macro $::env(MACRO_NAMES) { read_lef $platform/lef/$macro.lef }
read_def $::env(VIEWS_DEF)

# Give the vias the resistance of the platform's estimates, which the technology LEF leaves out
set tech [[ord::get_db] getTech]
set file [open $platform/setRC.tcl]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]]
close $file
if {![llength $vias]} { error "views_parasitics: no via resistance in $platform/setRC.tcl" }
foreach {match via kilohms} $vias {
  [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}

# Extract with the kit's one set of rules, which serves the slow, typical and fast corners alike
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
puts "views_parasitics: wrote $::env(VIEWS_SPEF)"
