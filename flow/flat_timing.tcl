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
read_sdc $root/constraints/pol_tracker$::env(GRADE)_$mode.sdc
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

# port figures, as the block's timing models give them
# an input's setup figure is its data delay from the pin, less the capturing clock's delay from its own
# pin, plus the setup time, and its hold figure the clock's delay plus the hold time less the data delay,
# each the worst over the capturing registers. An output's figures are its latest and earliest delay
# from the clock pin. The clock pins' own arrival (source latency and driver) is taken out of both, as
# the models leave it out.
proc port_slews {port} {
  with_output_to_variable text { report_slews -digits 3 $port }
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
    error "no slew at [get_full_name $port]"
  }
  dict create rise [list $rise_min $rise_max] fall [list $fall_min $fall_max]
}

# the clock pins' arrival: early as setup checks capture, late as hold checks do
set clock_pins [dict create]
foreach min_max {max min} {
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 1] {
    if {[$end target_clk] eq "NULL" || [$end target_clk_path] eq "NULL"} continue
    set start [[$end target_clk_path] start_path]
    set name [get_name [$end target_clk]]
    dict set clock_pins $name pin [get_full_name [$start pin]]
    dict set clock_pins $name $min_max [sta::time_sta_ui [$start arrival]]
  }
}
dict for {name pins} $clock_pins {
  if {![dict exists $pins max] || ![dict exists $pins min]} {
    error "$name has no setup and hold checks, so its pin's arrival is not known"
  }
  dict set clock_pins $name slews [port_slews [get_ports [dict get $pins pin]]]
}
set clock_ports [lmap name [dict keys $clock_pins] { dict get $clock_pins $name pin }]

set figures [open $prefix.ports.tsv w]
puts $figures "port\tdirection\tclock\tcheck\ttransition\tfigure_ps\tclock_slew_ps\tport_slew_ps\tload_ff"
proc figure_line {port direction clock check rf value slews} {
  global clock_pins
  # slews as each check sees them: the clock's early one for setup and early outputs, the late one otherwise
  set clock_slew [lindex [dict get $clock_pins $clock slews rise] [expr {$check in {setup early} ? 0 : 1}]]
  set port_slew [lindex [dict get $slews $rf] [expr {$check eq "setup" ? 1 : 0}]]
  set load 0.0
  if {$direction eq "output"} {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port [expr {$check eq "late" ? "max" : "min"}]]]
  }
  format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" \
    [get_full_name $port] $direction $clock $check $rf $value $clock_slew $port_slew $load
}

foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $clock_ports} continue
  set slews [port_slews $port]

  # outputs: the arrival of each launching clock's rising edge, whichever clock captures it
  if {[sta::port_direction $port] ne "input"} {
    with_output_to_variable text { report_arrival -digits 3 $port }
    foreach {- clock rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text] {
      if {![dict exists $clock_pins $clock]} continue
      set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
      foreach {rf check arrival pin_arrival} [list \
        rise late $rise_late [dict get $clock_pins $clock min] rise early $rise_early [dict get $clock_pins $clock max] \
        fall late $fall_late [dict get $clock_pins $clock min] fall early $fall_early [dict get $clock_pins $clock max]] {
        puts $figures [figure_line $port output $clock $check $rf [expr {$arrival - $edge - $pin_arrival}] $slews]
      }
    }
    continue
  }

  # inputs: the worst check over every capturing register
  foreach rf {rise fall} {
    foreach min_max {max min} {
      set check [expr {$min_max eq "max" ? "setup" : "hold"}]
      set found [dict create]
      foreach end [find_timing_paths -${rf}_from $port -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
        set clock [get_name [$end target_clk]]
        # both ends from the path's points, so a launch edge one clk period late counts at neither
        set data [expr {[sta::time_sta_ui [[lindex [$end points] end] arrival]] - [sta::time_sta_ui [[lindex [$end points] 0] arrival]]}]
        set tree [expr {[sta::time_sta_ui [$end target_clk_arrival]] - [sta::time_sta_ui [$end target_clk_time]] \
          - [dict get $clock_pins $clock $min_max]}]
        set margin [sta::time_sta_ui [$end margin]]
        set value [expr {$min_max eq "max" ? $data - $tree + $margin : $tree + $margin - $data}]
        if {![dict exists $found $clock] || $value > [dict get $found $clock]} {
          dict set found $clock $value
        }
      }
      dict for {clock value} $found {
        puts $figures [figure_line $port input $clock $check $rf $value $slews]
      }
    }
  }
}
close $figures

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
