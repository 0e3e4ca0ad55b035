# Layout picture from a DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins without wiring, so that the floorplan reads at a small size
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option [list "Shape Types/Routing/*" false] \
  -display_option [list "Nets/Power" false] \
  -display_option [list "Nets/Ground" false] \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(PICTURE_PNG)
