# a row segment with no tap within the kit's 30 um gets one at its west end
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_width [$tap_master getWidth]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= [$box xMin] - $tap_width && $x <= [$box xMax]} { set covered 1 }
    }
  }
  if {!$covered} {
    set tap [odb::dbInst_create $block $tap_master "channel_tap_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] $y
    $tap setPlacementStatus FIRM
    incr added
  }
}
puts "taps: $added added in short rows"
