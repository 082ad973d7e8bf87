include = "signoff/pol_tracker.limits.toml"
design = "designs/pol_tracker.json"
patience = 4

[files]
synth = "build/pol_tracker/synth/synth.v"
def = "build/pol_tracker/final.def"
gds = "build/pol_tracker/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pol_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pol_tracker_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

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
