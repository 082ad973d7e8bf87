kind = "block"
kit = "asap7"
cells = 36000
related_clocks = [["clk", "axi_clk"]]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_symbols_per_clock"
min = 8.0

[[goal]]
figure = "bench_tap_loop_cycles"
max = 15

# outline: eight tiles at 58% utilization, pair channels of at most 12 um, the centre
[[goal]]
figure = "die_area_um2"
max = 50400
