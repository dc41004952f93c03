kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Column derivative of release 3.0: functional clock at its 1.25 GHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_bank_latency_cycles"
max = 14

[[goal]]
figure = "bench_bank_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_loop_latency_cycles"
max = 30

# Column outline: eight slices at 56% utilisation in two columns beside a vertical spine,
# about twice as tall as it is wide
[[goal]]
figure = "die_area_um2"
max = 120000

[[goal]]
figure = "die_height_over_width"
value = "die_height_um / die_width_um"
min = 1.8
max = 2.2
