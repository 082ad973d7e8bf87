# stage gates: an unconstrained endpoint, a constraint that matches nothing, an illegal placement or a
# supply cut off stops the flow here
proc stage_gates {sdc_log} {
  foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {not found|matches no|no such|STA-0[0-9]+.*warning|^warning} $line]} {
      error "gate: a constraint matches nothing or failed: $line"
    }
  }
  with_output_to_variable setup_report { check_setup -verbose }
  if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "gate: check_setup found unconstrained or unclocked points"
  }
  check_placement -verbose
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file rootname $::env(OUT_DEF)]_$net.grid.rpt
  }
  puts "gate: constraints, endpoints, placement and supplies clean"
}
