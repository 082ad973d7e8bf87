# one corner a session: with several corners loaded the fast view would take the slow clock-to-output
set ::view_without_drivers 1
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
read_constraints
if {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
}

write_timing_model -library_name lane_tile_$corner -cell_name lane_tile $::env(OUT_LIB)
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
