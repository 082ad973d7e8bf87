# every signal pin but out_data sits on the east edge on M4, grouped by tap index so that each tap's
# input byte lies beside its gradient word; the windows and controls take the middle band around clk
set block [ord::get_db_block]
set die [$block getDieArea]
set east [ord::dbu_to_microns [$die xMax]]
set north [ord::dbu_to_microns [$die yMax]]
set taps [expr {[llength [get_ports tap_in*]] / 8}]

set order {}
for {set index 0} {$index < $taps / 2} {incr index} {
  for {set bit 0} {$bit < 8} {incr bit} { lappend order "tap_in\[[expr {8 * $index + $bit}]\]" }
  for {set bit 0} {$bit < 12} {incr bit} { lappend order "grad_out\[[expr {12 * $index + $bit}]\]" }
}
foreach name {sym_in dly_in} {
  set bits [llength [get_ports $name*]]
  for {set bit 0} {$bit < $bits / 2} {incr bit} { lappend order "$name\[$bit\]" }
}
lappend order sym_valid cfg_mode rst_n scan_en
foreach bit {0 1} { lappend order "scan_in\[$bit\]" "scan_out\[$bit\]" }
lappend order clk
foreach bit {2 3} { lappend order "scan_in\[$bit\]" "scan_out\[$bit\]" }
foreach name {sym_in dly_in} {
  set bits [llength [get_ports $name*]]
  for {set bit [expr {$bits / 2}]} {$bit < $bits} {incr bit} { lappend order "$name\[$bit\]" }
}
for {set index [expr {$taps / 2}]} {$index < $taps} {incr index} {
  for {set bit 0} {$bit < 8} {incr bit} { lappend order "tap_in\[[expr {8 * $index + $bit}]\]" }
  for {set bit 0} {$bit < 12} {incr bit} { lappend order "grad_out\[[expr {12 * $index + $bit}]\]" }
}

# M4 tracks are 48 nm apart from 12 nm; spread the pins evenly over the edge less two rows each end
set first_track 30
set last_track [expr {int(($north - 0.012) / 0.048) - 30}]
set step [expr {double($last_track - $first_track) / ([llength $order] - 1)}]
set position 0
foreach name $order {
  set track [expr {$first_track + int(round($position * $step))}]
  place_pin -pin_name $name -layer M4 -location [list $east [expr {0.012 + 0.048 * $track}]] \
    -pin_size {0.24 0.024} -force_to_die_boundary
  incr position
}

# out_data on the north edge on M5, lane bits in order west to east
set outputs [llength [get_ports out_data*]]
set first_track 40
set last_track [expr {int(($east - 0.012) / 0.048) - 40}]
set step [expr {double($last_track - $first_track) / ($outputs - 1)}]
for {set bit 0} {$bit < $outputs} {incr bit} {
  set track [expr {$first_track + int(round($bit * $step))}]
  place_pin -pin_name "out_data\[$bit\]" -layer M5 -location [list [expr {0.012 + 0.048 * $track}] $north] \
    -pin_size {0.024 0.24} -force_to_die_boundary
}
