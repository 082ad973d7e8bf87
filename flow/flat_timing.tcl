set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# libraries of one corner
# the tiles come in as netlists, so the register-file macro is the only view besides the cells
set ::env(LEVEL) pol_tracker
set ::env(MACRO_LEFS) $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
set ::env(MACRO_LIBS) $::env(MACRO_LIB)
source $root/flow/setup.tcl

# both levels as netlists
# the hierarchy is kept, so that each tile instance can take the tile's own parasitics
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier pol_tracker

# the link names the copies of the tile lane_tile_u_tile_1 and so on
set tiles {}
foreach cell [get_cells -filter "is_hierarchical == 1 && ref_name =~ lane_tile*" *] {
  lappend tiles [get_full_name $cell]
}
if {![llength $tiles]} {
  error "$::env(TOP_NETLIST) has no lane_tile instance"
}
puts "tile instances: [lsort -dictionary $tiles]"

# parasitics of both levels
# an empty TOP_SPEF leaves the top's wires ideal, which only serves a layout that is not routed yet
if {$::env(TOP_SPEF) eq ""} {
  set top_wires ideal
} else {
  read_spef $::env(TOP_SPEF)
  set top_wires extracted
}
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# a driver that the parasitics miss is timed with ideal wires, so one with a load stops the run
# (a parasitics file of another build of the same level leaves such drivers). With ideal top wires the
# check is skipped, because every net that leaves a tile is then only partly annotated.
if {$top_wires eq "extracted"} {
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  set bare {}
  set dangling 0
  foreach name [split $listing \n] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "no pin or port $name, which the parasitics report names"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    } else {
      incr dangling
    }
  }
  puts "drivers without parasitics: $dangling without a load, [llength $bare] with one"
  if {[llength $bare]} {
    error "these drivers have loads but no parasitics: [lrange $bare 0 19]"
  }
} else {
  report_parasitic_annotation
}

# constraints of the mode
# the axi_clk window of 50 ps either side is the early and late source latency of the SDC, so both ends
# of it are in this one analysis
set ::clock_tree_built 1
read_sdc $root/constraints/pol_tracker_$mode.sdc
set_propagated_clock [all_clocks]

# slack
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
puts [format "%s %s setup worst %.1f tns %.1f, hold worst %.1f tns %.1f (top wires %s)" \
  $mode $corner $setup_worst $setup_tns $hold_worst $hold_tns $top_wires]
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
set prefix $out_dir/${mode}_$corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap} -digits 1 > $prefix.hold.rpt

# clock tree
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# clock arrival at every register
# the arrival is taken midway between the early and the late one, as the port budgets take it, so the
# axi_clk window and the derates cancel. Macros and clock gates are left out, as they are no sinks of the tree.
set latencies [open $prefix.clock_latency.tsv w]
puts $latencies "mode\tcorner\tclock\tlevel\tinstance\tpin\tearly_ps\tlate_ps\tarrival_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise fall
  foreach {edge mark time} [list rise ^ $rise fall v $fall] {
    set count 0
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
      set pin_name [get_full_name $pin]
      with_output_to_variable text { report_arrival -digits 3 $pin }
      set head "($name $mark) r "
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no $edge arrival of $name at $pin_name"
      }
      set early [expr {$early - $time}]
      set late [expr {$late - $time}]
      set level top
      set instance -
      foreach tile $tiles {
        if {[string first $tile/ $pin_name] == 0} {
          set level tile
          set instance $tile
        }
      }
      puts $latencies [format "%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f" \
        $mode $corner $name $level $instance $pin_name $early $late [expr {($early + $late) / 2}]]
      incr count
    }
    if {$count} {
      puts "$name: $count registers on the $edge edge"
    }
  }
}
close $latencies

# summary
# each session writes its own line, and the summary is gathered from all lines written so far
set line [open $prefix.summary w]
puts $line [format "%-5s %s  setup %7.1f ps  hold %7.1f ps  setup tns %9.1f ps%s" $mode $corner \
  $setup_worst $hold_worst $setup_tns [expr {$top_wires eq "ideal" ? "  (top wires ideal)" : ""}]]
close $line
set lines {}
foreach file [lsort [glob $out_dir/*.summary]] {
  set handle [open $file]
  lappend lines [string trimright [read $handle]]
  close $handle
}
set summary [open $prefix.summary_all w]
puts $summary [join $lines \n]
close $summary
file rename -force $prefix.summary_all $out_dir/summary.txt

puts [format "flat timing %s %s: %.0f s, %.0f MB" $mode $corner \
  [sta::elapsed_run_time] [expr {[sta::memory_usage] / 1e6}]]
