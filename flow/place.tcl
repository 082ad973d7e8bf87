source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
read_def $::env(IN_DEF)
with_output_to_variable sdc_log { read_constraints }
puts $sdc_log
power_test
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# level-specific placement constraints
if {$::env(PRE_PLACE) ne ""} {
  source $::env(FLOW_DIR)/$::env(PRE_PLACE)
}

# every port that switches gets its own buffer
buffer_ports -inputs -outputs

# a level may price the placement stage's wires on the layer that its long nets take, and keep global
# placement from buffering, since the platform's average wire is nearly three times as resistive as M6
set placement_wires [expr {[info exists ::env(PLACE_WIRE_LAYER)] ? $::env(PLACE_WIRE_LAYER) : ""}]
if {$placement_wires ne ""} {
  set_wire_rc -signal -layer $placement_wires
}
set placement_options {}
if {[info exists ::env(PLACE_KEEP_NETLIST)] && $::env(PLACE_KEEP_NETLIST) ne ""} {
  lappend placement_options -keep_resize_below_overflow 0
}

# global placement, then the chains by location
global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$placement_options
source $::env(FLOW_DIR)/$::env(SCAN_STITCH)

# spare groups for metal-only changes
if {$::env(SPARE_SHARE) ne ""} {
  source $::env(FLOW_DIR)/spares.tcl
}

# repair on placement wires, ideal clocks; long late wires may take wider routes
set_opt_config -wide_late_nets 1
estimate_parasitics -placement

# the scan enable is constant in functional mode, where repair leaves it alone, so its tree is built
# with the constant lifted
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# timing repair on legal positions, then small moves only
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
if {$placement_wires ne ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
stage_gates $sdc_log

# the specification's SLVT share, with room for the repairs after the clock tree
source $::env(FLOW_DIR)/vt_recovery.tcl
estimate_parasitics -placement
recover_slvt 22 10

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(OUT_NETLIST)
