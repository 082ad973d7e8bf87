# stage gates: an unconstrained endpoint, a constraint that matches nothing, an illegal placement or a
# supply cut off stops the flow here
proc stage_gates {sdc_log} {
  foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {not found|matches no|no such|STA-0[0-9]+.*warning|^warning} $line]} {
      error "gate: a constraint matches nothing or failed: $line"
    }
  }
  # the asynchronous reset pins and the synchronizer stages they feed are bounded by set_max_delay,
  # which check_setup does not count
  with_output_to_variable setup_report { check_setup -verbose }
  set findings {}
  foreach line [split $setup_report "\n"] {
    set item [string trim $line]
    if {$item eq "" || [string match "Warning: There are*" $item]} continue
    if {$item in {rst_n axi_rst_n} || [string match "u_reset_control.u_*_sync.first_stage*" $item]} continue
    lappend findings $item
  }
  if {[llength $findings]} {
    puts $setup_report
    error "gate: check_setup found unconstrained or unclocked points: [lrange $findings 0 9]"
  }
  check_placement -verbose
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file rootname $::env(OUT_DEF)]_$net.grid.rpt
  }
  puts "gate: constraints, endpoints, placement and supplies clean"
}
