source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(NETLIST)
link_design lane_tile
read_constraints

# outline
# die height is a whole number of rows; the core leaves two rows at the top and bottom and a little more
# at the pin edge for the pin escape
set width $::env(TILE_WIDTH)
set height $::env(TILE_HEIGHT)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0.540 0.540 [expr {$width - 0.864}] [expr {$height - 0.540}]]
source $platform/openRoad/make_tracks.tcl

# pins
source $::env(FLOW_DIR)/lane_tile_pins.tcl

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# power grid
# rails on M1 and M2, straps on M5, which is also the pin layer that the top's stacks land on; the
# straps are wide because the tile is fed only where those stacks land, every 25 um along each strap.
# The ten strap pairs are centred on the core, so that the port registers at the east edge lie no
# further from a strap than the cells at the west edge.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.312 -spacing 0.36 -pitch 5.4 -offset 2.3
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

set_routing_layers -signal M2-M5 -clock M2-M5

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
report_design_area
