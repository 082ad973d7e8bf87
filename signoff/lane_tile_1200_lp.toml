include = "signoff/lane_tile_1200_lp.limits.toml"
design = "designs/lane_tile_1200_lp.json"

[files]
synth = "build/g1200_lp/lane_tile/synth/synth.v"
def = "build/g1200_lp/lane_tile/final.def"
gds = "build/g1200_lp/lane_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_tile_1200_spare_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_tile_1200_spare_shift.sdc"]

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
input_ns = [0.03, 0.45]

[[timing.port]]
name = "sym_*"
input_ns = [0.03, 0.45]

[[timing.port]]
name = "dly_in*"
input_ns = [0.03, 0.45]

[[timing.port]]
name = "cfg_mode"
input_ns = [0.03, 0.45]

[[timing.port]]
name = "rst_n"
input_ns = [0.03, 0.45]

[[timing.port]]
name = "grad_out*"
output_ns = [0.0, 0.6]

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
sources.VDD = [["M5", 3.512, 11.420], ["M5", 3.512, 15.620], ["M5", 3.512, 36.420], ["M5", 3.512, 40.620], ["M5", 3.512, 61.420], ["M5", 3.512, 65.620], ["M5", 8.912, 11.420], ["M5", 8.912, 15.620], ["M5", 8.912, 36.420], ["M5", 8.912, 40.620], ["M5", 8.912, 61.420], ["M5", 8.912, 65.620], ["M5", 14.312, 11.420], ["M5", 14.312, 15.620], ["M5", 14.312, 36.420], ["M5", 14.312, 40.620], ["M5", 14.312, 61.420], ["M5", 14.312, 65.620], ["M5", 19.712, 11.420], ["M5", 19.712, 15.620], ["M5", 19.712, 36.420], ["M5", 19.712, 40.620], ["M5", 19.712, 61.420], ["M5", 19.712, 65.620], ["M5", 25.112, 11.420], ["M5", 25.112, 15.620], ["M5", 25.112, 36.420], ["M5", 25.112, 40.620], ["M5", 25.112, 61.420], ["M5", 25.112, 65.620], ["M5", 30.512, 11.420], ["M5", 30.512, 15.620], ["M5", 30.512, 36.420], ["M5", 30.512, 40.620], ["M5", 30.512, 61.420], ["M5", 30.512, 65.620], ["M5", 35.912, 11.420], ["M5", 35.912, 15.620], ["M5", 35.912, 36.420], ["M5", 35.912, 40.620], ["M5", 35.912, 61.420], ["M5", 35.912, 65.620], ["M5", 41.312, 11.420], ["M5", 41.312, 15.620], ["M5", 41.312, 36.420], ["M5", 41.312, 40.620], ["M5", 41.312, 61.420], ["M5", 41.312, 65.620], ["M5", 46.712, 11.420], ["M5", 46.712, 15.620], ["M5", 46.712, 36.420], ["M5", 46.712, 40.620], ["M5", 46.712, 61.420], ["M5", 46.712, 65.620], ["M5", 52.112, 11.420], ["M5", 52.112, 15.620], ["M5", 52.112, 36.420], ["M5", 52.112, 40.620], ["M5", 52.112, 61.420], ["M5", 52.112, 65.620]]
sources.VSS = [["M5", 2.840, 18.620], ["M5", 2.840, 22.820], ["M5", 2.840, 43.620], ["M5", 2.840, 47.820], ["M5", 2.840, 68.620], ["M5", 2.840, 72.820], ["M5", 8.240, 18.620], ["M5", 8.240, 22.820], ["M5", 8.240, 43.620], ["M5", 8.240, 47.820], ["M5", 8.240, 68.620], ["M5", 8.240, 72.820], ["M5", 13.640, 18.620], ["M5", 13.640, 22.820], ["M5", 13.640, 43.620], ["M5", 13.640, 47.820], ["M5", 13.640, 68.620], ["M5", 13.640, 72.820], ["M5", 19.040, 18.620], ["M5", 19.040, 22.820], ["M5", 19.040, 43.620], ["M5", 19.040, 47.820], ["M5", 19.040, 68.620], ["M5", 19.040, 72.820], ["M5", 24.440, 18.620], ["M5", 24.440, 22.820], ["M5", 24.440, 43.620], ["M5", 24.440, 47.820], ["M5", 24.440, 68.620], ["M5", 24.440, 72.820], ["M5", 29.840, 18.620], ["M5", 29.840, 22.820], ["M5", 29.840, 43.620], ["M5", 29.840, 47.820], ["M5", 29.840, 68.620], ["M5", 29.840, 72.820], ["M5", 35.240, 18.620], ["M5", 35.240, 22.820], ["M5", 35.240, 43.620], ["M5", 35.240, 47.820], ["M5", 35.240, 68.620], ["M5", 35.240, 72.820], ["M5", 40.640, 18.620], ["M5", 40.640, 22.820], ["M5", 40.640, 43.620], ["M5", 40.640, 47.820], ["M5", 40.640, 68.620], ["M5", 40.640, 72.820], ["M5", 46.040, 18.620], ["M5", 46.040, 22.820], ["M5", 46.040, 43.620], ["M5", 46.040, 47.820], ["M5", 46.040, 68.620], ["M5", 46.040, 72.820], ["M5", 51.440, 18.620], ["M5", 51.440, 22.820], ["M5", 51.440, 43.620], ["M5", 51.440, 47.820], ["M5", 51.440, 68.620], ["M5", 51.440, 72.820]]

# the 2.3 tile views as the 2.3 top reads them, committed in views/g1200_lp and rebuilt by make lp-views
[[rebuilt]]
committed = "views/g1200_lp/lane_tile.lef"
built = "build/g1200_lp/views/lane_tile.lef"

[[rebuilt]]
committed = "views/g1200_lp/lane_tile_*.lib"
built = "build/g1200_lp/views/lane_tile_*.lib"

[[rebuilt]]
committed = "views/g1200_lp/lane_tile_spares.csv"
built = "build/g1200_lp/views/lane_tile_spares.csv"
