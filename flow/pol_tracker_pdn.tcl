# supplies of every cell, tile and macro
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell rows in the channels and the centre, M5 straps like the tiles' own, and the mesh on M8
# and M9; M8 straps stay narrow because their stacks down to M5 take M6 tracks over the tiles
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 0.5 -spacing 12.0 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# the deck wants 45 nm between V6 cuts, more than the stack's default array leaves
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their M5 straps meet the M8 mesh through stacks
define_pdn_grid -name tiles -macro -cells lane_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078}

# register files: M4 rails of the macro meet M5 straps over it
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {0.5 0.27 0.5 0.27}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen
