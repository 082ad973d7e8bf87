# supplies of every cell, tile and macro
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell rows in the channels and the centre, M5 straps at a quarter of the tiles' pitch, since
# the rails between straps carried most of the repeaters' drop in the channels, and the mesh on M8 and M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3

# M8 rows at the layer's maximum width, two a net every 25 um. The first pair lies beside a row of bumps:
# the upper edge of a VDD row and the lower edge of a VSS row lie 0.5 um inside the bump sites. The
# second row of each net, 2.2 um beyond, halves the lateral resistance between bump columns 50 um apart
# over the tiles, where the drop was 2.3% with one row. Its stacks take about eight more M6 and M7
# tracks over each tile.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 25.0 -offset 17.24 -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 25.0 -offset 13.04 -nets {VDD}
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 25.0 -offset 24.44 -nets {VSS}

# a pair of narrow M8 straps in the margins above and below the tiles, for the repeaters in the
# channels' end rows, 16 um from the nearest row of their own net; no tile strap reaches them
add_pdn_stripe -grid top -layer M8 -width 0.5 -spacing 0.5 -pitch 85.88 -offset 0.03 -starts_with GROUND

# M9 in groups of three straps a net every 25 um, since with the register files at 2 mW the tiles' mid-height
# is the worst point of both rails. The bumps sit on the 2 um strap of each group, which bump_sources.py
# finds by its width. pdngen drops a strap that comes within 2 um of another, hence gaps of at least 2.2 um.
add_pdn_stripe -grid top -layer M9 -width 1.8 -pitch 25.0 -offset 0.9 -nets {VSS}
add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 25.0 -offset 5.0 -nets {VSS}
add_pdn_stripe -grid top -layer M9 -width 1.8 -pitch 25.0 -offset 9.1 -nets {VSS}
add_pdn_stripe -grid top -layer M9 -width 1.8 -pitch 25.0 -offset 13.2 -nets {VDD}
add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 25.0 -offset 17.5 -nets {VDD}
add_pdn_stripe -grid top -layer M9 -width 1.8 -pitch 25.0 -offset 21.6 -nets {VDD}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# the deck wants 45 nm between V6 cuts, more than the stack's default array leaves. The arrays keep
# the size they had under 0.5 um M8 straps, so that their M6 and M7 pads take no more tracks.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7 -max_columns 1
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their M5 straps meet the M8 mesh through stacks of 6 x 4 cuts
define_pdn_grid -name tiles -macro -cells lane_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6 -max_columns 4

# register files: M4 rails of the macro meet wide M5 straps over it, with a VSS strap on the macro's
# centre line, and the straps meet M8 through stacks of 7 x 3 cuts, which take no tracks over a tile
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {0.5 0.27 0.5 0.27}
add_pdn_stripe -grid register_files -layer M5 -width 0.408 -spacing 0.2 -pitch 1.35 -offset 0.13 -starts_with GROUND
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7 -max_columns 3

pdngen
