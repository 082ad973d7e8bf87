# one corner a session: with several corners loaded the fast view would take the slow clock-to-output
set ::view_without_drivers 1
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
read_constraints
set ::clock_tree_built [expr {$::env(PARASITICS) ne "placement"}]
if {$::clock_tree_built} {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(PARASITICS)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name lane_tile_$corner -cell_name lane_tile $::env(OUT_LIB)
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
