include = "signoff/pol_tracker_1200_spare.limits.toml"
name = "pol_tracker_1200_eco2"
design = "designs/pol_tracker_1200_eco2.json"
patience = 4

[files]
synth = "build/eco2/synth/synth.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# release 2.2 is a change in the metal layers of the routed 2.1 top, made with its spare cells
[frozen]
start = "build/g1200_spare/pol_tracker/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_17_flop_1"]
reason = "the spare flop that holds limit_hold leaves an AXI clock leaf that clocks only spares for the CTRL registers' gated AXI clock, which clocks limit_hold in the RTL; every cell and its place, the clock tree's cells and every other sink are those of 2.1; the nets that the change cuts ran on M6 and M7 in 2.1, so those layers and V5 and V6 change with them, and V7 to M9 hold the supply grid alone"

# targets of the change: the base layers of 2.1 unchanged, slack within 5 ps of the 2.1 top's sign-off
# margins (+22.6 ps setup, +10.2 ps hold) and power within 1% of its 151.8 mW
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 22 nets whose pins the change moves (6 new, 4 cut, 9 with a new load, the spare flop's old clock
# leaf and the tie nets of groups 1 and 17) and the one whose wire blocks the access to a moved pin
# (_07528_ on the CTRL read multiplexer, beside its B2)
[[goal]]
figure = "nets_rerouted"
max = 23

[[goal]]
figure = "setup_slack_ns"
min = 0.0176

[[goal]]
figure = "hold_slack_ns"
min = 0.0052

[[goal]]
figure = "power_mw"
max = 153.3

# the 2.1 cases that the change does not reach, beside the twelve runs of the design description: the
# feeder gaps and the reset cases of the AXI slave
[[extra_bench]]
top = "pol_tracker_tb"
files = ["build/eco2/src/tb/fakeregfile_64x64.sv", "build/eco2/src/tb/pol_tracker_tb.sv"]
plusargs = ["+test=gaps_s1", "+test=gaps_s63", "+test=reset_write", "+test=reset_read"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/pol_tracker_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pol_tracker_1200_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco2/src/tb/fakeregfile_64x64.sv"]
lib = { typical = "build/g1200_spare/macros/fakeregfile_64x64.lib" }

[[macro]]
name = "lane_tile"
lef = "build/g1200_spare/lane_tile/lane_tile.lef"
gds = "build/g1200_spare/lane_tile/final.gds"
lib = { slow = "build/g1200_spare/lane_tile/lane_tile_SS.lib", typical = "build/g1200_spare/lane_tile/lane_tile_TT.lib", fast = "build/g1200_spare/lane_tile/lane_tile_FF.lib" }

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

# hand-off views of release 2.2, committed in views/eco2 and rebuilt by make eco2-views; the LEF and pin
# order are those of 1.0
[[rebuilt]]
committed = "views/pol_tracker.lef"
built = "build/eco2/views/pol_tracker.lef"

[[rebuilt]]
committed = "views/pol_tracker_pins.csv"
built = "build/eco2/views/pol_tracker_pins.csv"

[[rebuilt]]
committed = "views/eco2/pol_tracker_*.lib"
built = "build/eco2/views/pol_tracker_*.lib"

[[rebuilt]]
committed = "views/eco2/pol_tracker_*.sdc"
built = "build/eco2/views/pol_tracker_*.sdc"

[[rebuilt]]
committed = "views/eco2/pol_tracker_spares.csv"
built = "build/eco2/views/pol_tracker_spares.csv"

[[rebuilt]]
committed = "views/eco2/pol_tracker_change.csv"
built = "build/eco2/views/pol_tracker_change.csv"
