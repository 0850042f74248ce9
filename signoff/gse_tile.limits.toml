kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.740
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Outline fixed at RTL freeze: 146.124 x 94.5 um, from the placed area at 70 % utilization.
[[goal]]
figure = "die_area_um2"
max = 13809
