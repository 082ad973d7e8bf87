source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
read_constraints
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
power_test
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_wire_rc -clock -layer M5

# global route with the usual reserve; where blocks leave the top only M6 and M7, those keep less of it
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(OUT_CONGESTION) -allow_congestion
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(OUT_CONGESTION) -allow_congestion

# detailed route, then fill the rows
set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(OUT_DRC) -droute_end_iter 64 -verbose 0
# each threshold flavour has its own implant, so each gets its own fillers
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# timing on extracted wires
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# the specification's SLVT share, on extracted wires, after the repairs have taken what they need
source $::env(FLOW_DIR)/vt_recovery.tcl
recover_slvt $::env(VT_TARGET) $::env(VT_MARGIN)
report_stage

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $::env(OUT_NETLIST)
# the kit has one set of extraction rules, so one parasitics file serves every corner
write_spef [file rootname $::env(OUT_DEF)].spef
