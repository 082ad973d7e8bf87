source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# the router's usual reserve on every layer
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
global_route -congestion_report_file $::env(OUT_CONGESTION) -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# M6 over each tile: nets whose M6 guides cross the tile's vertical centre line, against the tracks
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set pitch [$m6 getPitch]
set crossings {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6} continue
    set box [$guide getBox]
    dict lappend crossings [$net getName] [list [$box xMin] [$box xMax]]
  }
}
foreach inst [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "lane_tile" ? [$inst getName] : [continue]} }]] {
  set box [[$block findInst $inst] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set tracks [expr {([$box yMax] - [$box yMin]) / $pitch}]
  set used 0
  dict for {net spans} $crossings {
    foreach span $spans {
      if {[lindex $span 0] <= $middle && [lindex $span 1] >= $middle} { incr used; break }
    }
  }
  puts [format "m6: %s nets %d tracks %d use %.1f%%" $inst $used $tracks [expr {100.0 * $used / $tracks}]]
}

write_db $::env(OUT_DB)
