# layout picture of a DEF, drawn by OpenROAD's viewer off screen
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible $::env(SHOW_POWER)
gui::set_display_controls "Nets/Ground" visible $::env(SHOW_POWER)
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $::env(RESOLUTION) $::env(OUT_PNG)
