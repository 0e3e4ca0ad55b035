# Layout picture from a DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins without wiring, so that the floorplan reads at a small size. A routed layout
# shows its signal wires too, without the supply grid that would hide them.
set options [list [list "Nets/Power" false] [list "Nets/Ground" false]]
if {[info exists ::env(PICTURE_ROUTED)]} {
  lappend options [list "Nets/Signal" true] [list "Nets/Clock" true]
} else {
  lappend options [list "Shape Types/Routing/*" false] [list "Heat Maps/Placement Density" true]
}
# Highlight the cells and nets of a name pattern, within an area if one is given
set area {}
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
  select -type Net -name $::env(PICTURE_HIGHLIGHT) -highlight 1
}
if {[info exists ::env(PICTURE_AREA)]} { set area [list -area $::env(PICTURE_AREA)] }
save_image {*}$area -resolution $::env(PICTURE_RESOLUTION) {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(PICTURE_PNG)
