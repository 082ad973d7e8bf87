# channels and centre of the strip, from the placed tiles
proc tile_edge {block lane side} {
  set box [[$block findInst u_tile_$lane] getBBox]
  return [ord::dbu_to_microns [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]]
}
set spans {}
foreach {name west east} {ch01 {0 east} {1 west} ch23 {2 east} {3 west} centre {3 east} {4 west} ch45 {4 east} {5 west} ch67 {6 east} {7 west}} {
  dict set spans $name [list [tile_edge $block {*}$west] [tile_edge $block {*}$east]]
}

