# west edge on M4: scan and AXI around the clocks and resets at mid-height
set block [ord::get_db_block]
set die [$block getDieArea]
set north [ord::dbu_to_microns [$die yMax]]

set west_order {}
for {set bit 0} {$bit < 20} {incr bit} { lappend west_order "scan_in\[$bit\]" "scan_out\[$bit\]" }
lappend west_order scan_en
foreach {name bits} {s_axi_awaddr 8 s_axi_wdata 32 s_axi_wstrb 4} {
  for {set bit 0} {$bit < $bits} {incr bit} { lappend west_order "$name\[$bit\]" }
}
lappend west_order s_axi_awvalid s_axi_awready s_axi_wvalid s_axi_wready
lappend west_order axi_rst_n axi_clk clk rst_n
lappend west_order s_axi_bvalid s_axi_bready "s_axi_bresp\[0\]" "s_axi_bresp\[1\]"
lappend west_order s_axi_arvalid s_axi_arready s_axi_rvalid s_axi_rready "s_axi_rresp\[0\]" "s_axi_rresp\[1\]"
foreach {name bits} {s_axi_araddr 8 s_axi_rdata 32} {
  for {set bit 0} {$bit < $bits} {incr bit} { lappend west_order "$name\[$bit\]" }
}
set first_track 60
set last_track [expr {int(($north - 0.012) / 0.048) - 60}]
set step [expr {double($last_track - $first_track) / ([llength $west_order] - 1)}]
set position 0
foreach name $west_order {
  set track [expr {$first_track + int(round($position * $step))}]
  place_pin -pin_name $name -layer M4 -location [list 0 [expr {0.012 + 0.048 * $track}]] \
    -pin_size {0.24 0.024} -force_to_die_boundary
  incr position
}

# south edge on M5: the symbol input under the centre, between the register-file stacks
lassign [dict get $spans centre] centre_west centre_east
set first_track [expr {int(($centre_west + 12.0) / 0.048)}]
set last_track [expr {int(($centre_east - 12.0) / 0.048)}]
set south_order [list in_valid]
for {set bit 0} {$bit < 192} {incr bit} { lappend south_order "in_data\[$bit\]" }
set step [expr {double($last_track - $first_track) / ([llength $south_order] - 1)}]
set position 0
foreach name $south_order {
  set track [expr {$first_track + int(round($position * $step))}]
  place_pin -pin_name $name -layer M5 -location [list [expr {0.012 + 0.048 * $track}] 0] \
    -pin_size {0.024 0.24} -force_to_die_boundary
  incr position
}

# north edge on M5: each lane's output straight over its tile's own output pin
for {set lane 0} {$lane < 8} {incr lane} {
  set tile [$block findInst u_tile_$lane]
  for {set bit 0} {$bit < 32} {incr bit} {
    set box [[$tile findITerm "out_data\[$bit\]"] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set track [expr {int(round(($x - 0.012) / 0.048))}]
    place_pin -pin_name "out_data\[[expr {32 * $lane + $bit}]\]" -layer M5 \
      -location [list [expr {0.012 + 0.048 * $track}] $north] -pin_size {0.024 0.24} -force_to_die_boundary
  }
}
set track [expr {int(round(($centre_west + $centre_east) / 2 / 0.048))}]
place_pin -pin_name out_valid -layer M5 -location [list [expr {0.012 + 0.048 * $track}] $north] \
  -pin_size {0.024 0.24} -force_to_die_boundary
