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

# the supply straps hide the placement, so they are left out unless asked for
set options {}
if {!$::env(SHOW_POWER)} {
  lappend options -display_option [list Nets/Power false] -display_option [list Nets/Ground false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(OUT_PNG)
