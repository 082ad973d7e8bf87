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
if {[info exists ::env(SHOW_SIGNALS)] && !$::env(SHOW_SIGNALS)} {
  lappend options -display_option [list Nets/Signal false] -display_option [list Nets/Clock false]
}
# optional: cells to highlight by name pattern (needs the viewer's -gui mode), and a window in microns
if {[info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne ""} {
  foreach pattern $::env(HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}
# optional: nets to highlight by name pattern, such as a clock trunk
if {[info exists ::env(HIGHLIGHT_NETS)] && $::env(HIGHLIGHT_NETS) ne ""} {
  foreach pattern $::env(HIGHLIGHT_NETS) {
    select -type Net -name $pattern -highlight 1
  }
}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  lappend options -area $::env(AREA)
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(OUT_PNG)

# optional: cells to outline afterwards, each box written in pixels of the picture and grown by a margin in
# microns, so that a cell a few pixels wide is still found at a glance
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  if {![info exists ::env(AREA)] || $::env(AREA) eq ""} {
    error "picture: outlines need AREA"
  }
  lassign $::env(AREA) area_left area_bottom area_right area_top
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin $::env(OUTLINE_MARGIN)
  set scale [expr {1.0 / $::env(RESOLUTION)}]
  set boxes [open $::env(OUTLINE_BOXES) w]
  foreach name $::env(OUTLINE) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "picture: no instance $name"
    }
    set box [$inst getBBox]
    set left [expr {([$box xMin] / double($dbu) - $margin - $area_left) * $scale}]
    set right [expr {([$box xMax] / double($dbu) + $margin - $area_left) * $scale}]
    set top [expr {($area_top - [$box yMax] / double($dbu) - $margin) * $scale}]
    set bottom [expr {($area_top - [$box yMin] / double($dbu) + $margin) * $scale}]
    puts $boxes [format "%s %.1f %.1f %.1f %.1f" $name $left $top $right $bottom]
  }
  close $boxes
}
