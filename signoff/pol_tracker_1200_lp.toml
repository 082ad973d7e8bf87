include = "signoff/pol_tracker_1200_lp.limits.toml"
design = "designs/pol_tracker_1200_lp.json"
patience = 4

[files]
synth = "build/g1200_lp/pol_tracker/synth/synth.v"
def = "build/g1200_lp/pol_tracker/final.def"
gds = "build/g1200_lp/pol_tracker/final.gds"

# the 2.2 runs beside the twelve of the design description: the feeder gaps and the reset cases of the
# AXI slave
[[extra_bench]]
top = "pol_tracker_tb"
files = ["build/g1200_lp/src/tb/fakeregfile_64x64.sv", "build/g1200_lp/src/tb/pol_tracker_tb.sv"]
plusargs = ["+test=gaps_s1", "+test=gaps_s63", "+test=reset_write", "+test=reset_read"]
timescale = "1ns/1ps"

# the 2.3 cases of the rounded step shift and of the shortest core reset, beyond the twelve runs that a
# design description may hold
[[extra_bench]]
top = "pol_tracker_tb"
files = ["build/g1200_lp/src/tb/fakeregfile_64x64.sv", "build/g1200_lp/src/tb/pol_tracker_tb.sv"]
plusargs = ["+test=converged_qam", "+test=core_reset_min"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/pol_tracker_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pol_tracker_1200_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/g1200_lp/src/tb/fakeregfile_64x64.sv"]
lib = { typical = "build/g1200_lp/macros/fakeregfile_64x64.lib" }

[[macro]]
name = "lane_tile"
lef = "build/g1200_lp/lane_tile/lane_tile.lef"
gds = "build/g1200_lp/lane_tile/final.gds"
lib = { slow = "build/g1200_lp/lane_tile/lane_tile_SS.lib", typical = "build/g1200_lp/lane_tile/lane_tile_TT.lib", fast = "build/g1200_lp/lane_tile/lane_tile_FF.lib" }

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

# hand-off views of release 2.3, committed in views/g1200_lp and rebuilt by make lp-views; the LEF and pin
# order are those of 1.0
[[rebuilt]]
committed = "views/pol_tracker.lef"
built = "build/g1200_lp/views/pol_tracker.lef"

[[rebuilt]]
committed = "views/g1200_lp/pol_tracker_*.lib"
built = "build/g1200_lp/views/pol_tracker_*.lib"

[[rebuilt]]
committed = "views/g1200_lp/pol_tracker_*.sdc"
built = "build/g1200_lp/views/pol_tracker_*.sdc"

[[rebuilt]]
committed = "views/pol_tracker_pins.csv"
built = "build/g1200_lp/views/pol_tracker_pins.csv"

[[rebuilt]]
committed = "views/g1200_lp/pol_tracker_spares.csv"
built = "build/g1200_lp/views/pol_tracker_spares.csv"
