include = "signoff/pol_tracker.limits.toml"
name = "pol_tracker_eco1"
design = "designs/pol_tracker_eco1.json"
patience = 4

[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# release 1.1 is an ECO on the routed 1.0 top: everything outside the change stays as released
[frozen]
start = "build/pol_tracker/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["_20856_", "_20858_", "_20859_", "_20860_", "_20861_", "_20897_", "_20898_", "_20899_", "_20900_",
  "_20901_", "_20902_", "_20903_", "_20904_", "_20906_", "_20907_", "_20908_", "_20913_", "_20914_",
  "_20915_", "_20978_", "_20979_", "_20980_", "_20981_", "_20983_", "_20984_", "_20985_", "_20986_",
  "_20987_", "_20988_", "_20989_", "_20990_", "_20991_", "_20992_", "_20993_", "_20994_", "_20995_",
  "_20996_", "_20997_", "_20998_", "_20999_", "_21000_", "_21001_", "_21002_", "hold38249", "hold38251",
  "hold38909", "hold38910", "hold38912", "hold38916", "hold39201", "hold39203", "hold39209", "hold39443",
  "hold39444", "hold39454", "rebuffer13606", "rebuffer13816", "u_axi_regfile.flag_q[2]$_SDFF_PP0_"]
reason = "the listed cells are the 1.0 read-data logic of bits 2, 8 and 9 that the patch leaves without loads and removes, and the new tap-limit flag on the clock tree; every other cell, the pins and the M8 and M9 grid are those of 1.0"

# targets of the ECO: no more cells than the synthesized cones of the changed registers, and slack
# within 5 ps of the 1.0 top's sign-off margins (+26.8 ps setup, +10.4 ps hold)
[[goal]]
figure = "cells_added"
max = 539

[[goal]]
figure = "setup_slack_ns"
min = 0.0218

[[goal]]
figure = "hold_slack_ns"
min = 0.0054

[[mode]]
name = "func"
sdc = ["constraints/pol_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pol_tracker_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]
lib = { typical = "build/macros/fakeregfile_64x64.lib" }

[[macro]]
name = "lane_tile"
lef = "build/lane_tile/lane_tile.lef"
gds = "build/lane_tile/final.gds"
lib = { slow = "build/lane_tile/lane_tile_SS.lib", typical = "build/lane_tile/lane_tile_TT.lib", fast = "build/lane_tile/lane_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter their domain's two-flop synchronizer"

# budgets that the specification leaves to the block: the scan ports in both modes, and the functional
# ports while shifting, which keep their functional delays
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# bump sites: each rail fed on M9 at points 25 um apart over the centre and 50 um apart over the tiles
# (scripts/bump_sources.py on the top's floorplan), an integration requirement (R5)
[power]
sources.VDD = [["M9", 18.580, 19.280], ["M9", 18.580, 69.280], ["M9", 68.580, 19.280], ["M9", 68.580, 69.280], ["M9", 118.580, 19.280], ["M9", 118.580, 69.280], ["M9", 168.580, 19.280], ["M9", 168.580, 69.280], ["M9", 218.580, 19.280], ["M9", 218.580, 69.280], ["M9", 268.580, 19.280], ["M9", 268.580, 44.280], ["M9", 268.580, 69.280], ["M9", 293.580, 19.280], ["M9", 293.580, 44.280], ["M9", 293.580, 69.280], ["M9", 343.580, 19.280], ["M9", 343.580, 69.280], ["M9", 393.580, 19.280], ["M9", 393.580, 69.280], ["M9", 443.580, 19.280], ["M9", 443.580, 69.280], ["M9", 493.580, 19.280], ["M9", 493.580, 69.280], ["M9", 543.580, 19.280], ["M9", 543.580, 69.280]]
sources.VSS = [["M9", 6.080, 19.280], ["M9", 6.080, 69.280], ["M9", 56.080, 19.280], ["M9", 56.080, 69.280], ["M9", 106.080, 19.280], ["M9", 106.080, 69.280], ["M9", 156.080, 19.280], ["M9", 156.080, 69.280], ["M9", 206.080, 19.280], ["M9", 206.080, 69.280], ["M9", 256.080, 19.280], ["M9", 256.080, 44.280], ["M9", 256.080, 69.280], ["M9", 281.080, 19.280], ["M9", 281.080, 44.280], ["M9", 281.080, 69.280], ["M9", 306.080, 19.280], ["M9", 306.080, 44.280], ["M9", 306.080, 69.280], ["M9", 356.080, 19.280], ["M9", 356.080, 69.280], ["M9", 406.080, 19.280], ["M9", 406.080, 69.280], ["M9", 456.080, 19.280], ["M9", 456.080, 69.280], ["M9", 506.080, 19.280], ["M9", 506.080, 69.280], ["M9", 556.080, 19.280], ["M9", 556.080, 69.280]]

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "registers are whole 32-bit words: address bits 1:0 and the write strobes are ignored, as the interface specifies"

# hand-off views of release 1.1, committed in views/eco1 and rebuilt by make eco-views; the LEF and pin
# order are those of 1.0 (make eco-views-check)
[[rebuilt]]
committed = "views/eco1/pol_tracker_*.lib"
built = "build/eco1/views/pol_tracker_*.lib"

[[rebuilt]]
committed = "views/eco1/pol_tracker_*.sdc"
built = "build/eco1/views/pol_tracker_*.sdc"

[[rebuilt]]
committed = "views/pol_tracker.lef"
built = "build/eco1/views/pol_tracker.lef"

[[rebuilt]]
committed = "views/pol_tracker_pins.csv"
built = "build/eco1/views/pol_tracker_pins.csv"
