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

# the top's M5-to-M8 stacks land on these points of the M5 straps (scripts/stack_sources.py on the
# top's floorplan), so the straps between them are counted (R11)
[power]
sources.VDD = [["M5", 1.512, 15.340], ["M5", 1.512, 40.340], ["M5", 1.512, 65.340], ["M5", 6.912, 15.340], ["M5", 6.912, 40.340], ["M5", 6.912, 65.340], ["M5", 12.312, 15.340], ["M5", 12.312, 40.340], ["M5", 12.312, 65.340], ["M5", 17.712, 15.340], ["M5", 17.712, 40.340], ["M5", 17.712, 65.340], ["M5", 23.112, 15.340], ["M5", 23.112, 40.340], ["M5", 23.112, 65.340], ["M5", 28.512, 15.340], ["M5", 28.512, 40.340], ["M5", 28.512, 65.340], ["M5", 33.912, 15.340], ["M5", 33.912, 40.340], ["M5", 33.912, 65.340], ["M5", 39.312, 15.340], ["M5", 39.312, 40.340], ["M5", 39.312, 65.340], ["M5", 44.712, 15.340], ["M5", 44.712, 40.340], ["M5", 44.712, 65.340], ["M5", 50.112, 15.340], ["M5", 50.112, 40.340], ["M5", 50.112, 65.340], ["M5", 55.512, 15.340], ["M5", 55.512, 40.340], ["M5", 55.512, 65.340]]
sources.VSS = [["M5", 0.840, 2.840], ["M5", 0.840, 27.840], ["M5", 0.840, 52.840], ["M5", 0.840, 77.840], ["M5", 6.240, 2.840], ["M5", 6.240, 27.840], ["M5", 6.240, 52.840], ["M5", 6.240, 77.840], ["M5", 11.640, 2.840], ["M5", 11.640, 27.840], ["M5", 11.640, 52.840], ["M5", 11.640, 77.840], ["M5", 17.040, 2.840], ["M5", 17.040, 27.840], ["M5", 17.040, 52.840], ["M5", 17.040, 77.840], ["M5", 22.440, 2.840], ["M5", 22.440, 27.840], ["M5", 22.440, 52.840], ["M5", 22.440, 77.840], ["M5", 27.840, 2.840], ["M5", 27.840, 27.840], ["M5", 27.840, 52.840], ["M5", 27.840, 77.840], ["M5", 33.240, 2.840], ["M5", 33.240, 27.840], ["M5", 33.240, 52.840], ["M5", 33.240, 77.840], ["M5", 38.640, 2.840], ["M5", 38.640, 27.840], ["M5", 38.640, 52.840], ["M5", 38.640, 77.840], ["M5", 44.040, 2.840], ["M5", 44.040, 27.840], ["M5", 44.040, 52.840], ["M5", 44.040, 77.840], ["M5", 49.440, 2.840], ["M5", 49.440, 27.840], ["M5", 49.440, 52.840], ["M5", 49.440, 77.840], ["M5", 54.840, 2.840], ["M5", 54.840, 27.840], ["M5", 54.840, 52.840], ["M5", 54.840, 77.840]]

# the tile's views as the top's flow reads them, committed in views/ and rebuilt by make views
[[rebuilt]]
committed = "views/lane_tile.lef"
built = "build/views/lane_tile.lef"

[[rebuilt]]
committed = "views/lane_tile_*.lib"
built = "build/views/lane_tile_*.lib"
