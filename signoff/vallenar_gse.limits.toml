kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_commit", "ring_out"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_atom"
max = 2.0

# Outline fixed at RTL freeze: 658.368 x 411.480 um (W = 1.6 H), from the strips at 62 % utilization
# and the 4 x 4 tile array with channels of at most 12 um.
[[goal]]
figure = "die_area_um2"
max = 270906
