source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(NETLIST)
link_design pol_tracker
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set tile_master [$db findMaster lane_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# strip outline
# west | T0 > ch01 < T1 | ch12 | T2 > ch23 < T3 | centre | T4 > ch45 < T5 | ch56 | T6 > ch67 < T7 | east
# the pair channels hold the reduction and the drops to the tiles, ch12 and ch56 only buffers
set row 0.27
set pair_channel 11.988
set plain_channel 8.046
set centre 58.02
set west_margin 4.05
set east_margin 2.052

# blocks go on a grid that puts their M4 and M5 pins on the top's tracks (48 nm) and their edges on
# the rows (0.27 um) and sites (54 nm): 2.16 um in y and 0.432 um in x; a snapped channel only narrows
set y_margin [expr {8 * $row}]
set x_grid 0.432
proc snap {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

set widths [list $tile_width $pair_channel $tile_width $plain_channel $tile_width $pair_channel $tile_width \
  $centre $tile_width $pair_channel $tile_width $plain_channel $tile_width $pair_channel $tile_width]
set names {T0 ch01 T1 ch12 T2 ch23 T3 centre T4 ch45 T5 ch56 T6 ch67 T7}
set x [snap $west_margin $x_grid]
set spans {}
foreach name $names width $widths {
  if {[string match T* $name]} {
    set x [snap $x $x_grid]
  }
  dict set spans $name [list $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
}
set die_width [expr {$x + $east_margin}]
set die_height [expr {$tile_height + 2 * $y_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 [expr {2 * $row}] [expr {$die_width - 1.08}] [expr {$die_height - 2 * $row}]]
source $platform/openRoad/make_tracks.tcl

# tiles: even ones as drawn, odd ones mirrored, so each pair's pins face its channel
for {set lane 0} {$lane < 8} {incr lane} {
  set x0 [lindex [dict get $spans T$lane] 0]
  set orient [expr {$lane % 2 ? "MY" : "R0"}]
  place_macro -macro_name u_tile_$lane -location [list $x0 $y_margin] -orientation $orient -exact
}

# register-file stacks: the elastic buffer on the centre's west side and the delay line on its east side,
# pins (the macro's west edge as drawn) facing the logic between them
set macro_master [$db findMaster fakeregfile_64x64]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
lassign [dict get $spans centre] centre_west centre_east
set stack_bottom [expr {floor(($die_height - 3 * $macro_height) / 2 / (8 * $row)) * 8 * $row}]
set bank_pitch [expr {ceil($macro_height / (8 * $row)) * 8 * $row}]
for {set bank 0} {$bank < 3} {incr bank} {
  set y [expr {$stack_bottom + $bank * $bank_pitch}]
  place_macro -macro_name u_input_feeder.u_buffer.u_bank_$bank \
    -location [list [expr {$centre_west + 1.08}] $y] -orientation MY -exact
  place_macro -macro_name u_delay_line.u_delay.u_bank_$bank \
    -location [list [expr {$centre_east - 1.08 - $macro_width}] $y] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# no rows above and below the tiles: repeaters there took their nets up and over the tiles on M6, the
# only horizontal layer across a tile, and filled it over tile 3
set tile_spans {}
for {set lane 0} {$lane < 8} {incr lane} {
  set box [[$block findInst u_tile_$lane] getBBox]
  lappend tile_spans [list [$box xMin] [$box xMax]]
  set tile_bottom [$box yMin]
  set tile_top [$box yMax]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $tile_bottom && [$box yMax] <= $tile_top} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [lindex [$row getOrigin] 0]
  set pieces {}
  set start $origin
  foreach span $tile_spans {
    lassign $span west east
    lappend pieces [list $start [expr {$origin + ($west - $origin) / $site_width * $site_width}]]
    set start [expr {$origin + ($east - $origin + $site_width - 1) / $site_width * $site_width}]
  }
  lappend pieces [list $start [$box xMax]]
  set name [$row getName]
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  foreach piece $pieces index {0 1 2 3 4 5 6 7 8} {
    lassign $piece west east
    set sites [expr {($east - $west) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $west $y $orient $direction $sites $site_width
    }
  }
}

# taps, then the short rows of the channels, which the tap rule passes over
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.27
source $::env(FLOW_DIR)/channel_taps.tcl

# pins
source $::env(FLOW_DIR)/pol_tracker_pins.tcl

# power grid
source $::env(FLOW_DIR)/pol_tracker_pdn.tcl

set_routing_layers -signal M2-M7 -clock M2-M7

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
report_design_area
