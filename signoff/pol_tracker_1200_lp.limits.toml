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

# 1200 MHz grade: 9.6 GBd at eight symbols per clock, AXI at the synchronous half
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

# the neighbours' budgets are kept in picoseconds, not scaled with the period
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

# the outline of 1.0, so the low-power grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 50400

# power recovery: at most 146.0 mW on the workload, against 151.8 mW for the grade with spares
[[goal]]
figure = "power_mw"
max = 146.0
