source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
read_constraints
power_test
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# clock wires are routed on M5, whose resistance is about a third of the signal average
set_wire_rc -clock -layer M5
if {$::env(PRE_CTS) ne ""} {
  source $::env(FLOW_DIR)/$::env(PRE_CTS)
}

# clock tree
set slew_option [expr {$::env(CTS_MAX_SINK_SLEW) > 0 ? [list -max_slew $::env(CTS_MAX_SINK_SLEW) -max_sink_slew $::env(CTS_MAX_SINK_SLEW)] : {}}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew $::env(CTS_MAX_SKEW) {*}$slew_option
set_propagated_clock [all_clocks]

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

if {$::env(POST_CTS) ne ""} {
  source $::env(FLOW_DIR)/$::env(POST_CTS)
}

# setup and hold at both corners, then legal places
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_hold $::env(HOLD_MARGIN)
detailed_placement

check_placement -verbose

estimate_parasitics -placement
report_stage

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
