# axi_clk is balanced to the clk registers: buffers at its root add the difference of the mean arrivals,
# since every transfer between the clocks is a timed path of one core period
# the caller may time with other wires than those of the placement
if {![info exists balance_update]} {
  set balance_update {estimate_parasitics -placement}
}
set corner_name [lindex $corners 0]
set axi_root [get_nets -of_objects [get_ports axi_clk]]
for {set added 0} {$added < 40} {incr added} {
  eval $balance_update
  set gap [expr {[mean_clock_arrival clk $corner_name] - [mean_clock_arrival axi_clk $corner_name]}]
  if {$gap < 15.0} {
    break
  }
  set axi_root [get_nets -of_objects [get_pins -of_objects [insert_buffer -net $axi_root \
    -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name axi_balance -net_name axi_balance] -filter "direction == output"]]
}
puts "clock balance: $added buffers on axi_clk, clk leads by [format %.1f $gap] ps"
