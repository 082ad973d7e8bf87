include = "signoff/lane_tile.limits.toml"
design = "designs/lane_tile.json"

[files]
synth = "build/lane_tile/synth/synth.v"
def = "build/lane_tile/final.def"
gds = "build/lane_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched by location after global placement"

# the tile's own port budgets, derived from the top: the top's launching and capturing registers sit at
# the tile's clock arrival, so a budget is the top's clock-to-output and wire, or its wire and adder
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tap_in*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "sym_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "dly_in*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_mode"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "grad_out*"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "out_data*"
output_ns = [0.0, 0.4]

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
