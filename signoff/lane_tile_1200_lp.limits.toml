kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# 1200 MHz grade: 9.6 GBd at eight symbols per clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

# the outline of the 1.0 tile, so the low-power grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 4650

# power recovery: at most 13.2 mW on the workload, against 13.43 mW for the grade with spares
[[goal]]
figure = "power_mw"
max = 13.2
