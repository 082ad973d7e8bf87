# worst paths into and out of the register-file macros on the routed top, at one corner
set corner $::env(CORNER)
set label $::env(LABEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# libraries of one corner, as the layout reads them
set ::env(LEVEL) pol_tracker
set ::env(MACRO_LEFS) [list $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $::env(TILE_LEF)]
set ::env(MACRO_LIBS) [list $::env(MACRO_LIB) $::env(TILE_LIB)]
# openroad's set_dont_use wants a linked design, which setup.tcl does not have yet, and no report here
# depends on it, so it is stubbed while setup.tcl runs
rename set_dont_use layout_set_dont_use
proc set_dont_use {args} {}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
rename set_dont_use {}
rename layout_set_dont_use set_dont_use

read_def $::env(IN_DEF)
read_spef $::env(IN_SPEF)

# the port budgets count from the routed tree's mean arrival, so the parasitics are read before the
# constraints and again after them, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IN_SPEF)

# macro pins
set macros [get_cells -filter "ref_name == fakeregfile_64x64" *]
if {[llength $macros] != 6} {
  error "expected six fakeregfile_64x64 instances, found [llength $macros]"
}
set model [get_full_name [lindex [get_lib_cells */fakeregfile_64x64] 0]]
set data_inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]
puts "$label $corner: [llength $macros] macros, model $model, [llength $data_inputs] data inputs, [llength $outputs] outputs"

# worst paths
set summary [open $out_dir/${label}_$corner.tsv w]
puts $summary "model\tcorner\tpaths\tcheck\tslack_ps\tstartpoint\tendpoint"
set report $out_dir/${label}_$corner.rpt
file delete $report
foreach {paths selection} [list into [list -to $data_inputs] out_of [list -through $outputs]] {
  foreach {side check} {max setup min hold} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack {*}$selection]
    if {![llength $ends]} {
      error "no $check path $paths the macros at $corner"
    }
    set worst [lindex $ends 0]
    foreach end [lrange $ends 1 end] {
      if {[$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    set slack [format %.2f [sta::time_sta_ui [$worst slack]]]
    puts $summary [join [list $label $corner $paths $check $slack \
      [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]] \t]
    puts [format "%-10s %s %-7s %-5s %8s ps  %s" $label $corner $paths $check $slack [get_full_name [$worst pin]]]
    report_checks -path_delay $side {*}$selection -format full_clock_expanded -fields {slew cap} -digits 2 >> $report
  }
}
close $summary

# worst slack at every macro pin, for a comparison of two models pin by pin
set pins [open $out_dir/${label}_$corner.pins.tsv w]
puts $pins "pin\tsetup_ps\thold_ps"
foreach pin [concat $data_inputs $outputs] {
  set slacks [lmap side {slack_max slack_min} {
    set slack [get_property $pin $side]
    expr {[string is double -strict $slack] ? [format %.2f $slack] : $slack}
  }]
  puts $pins [join [list [get_full_name $pin] {*}$slacks] \t]
}
close $pins
