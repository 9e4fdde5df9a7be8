kind = "block"
kit = "asap7"
cells = 22000

[timing]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.03958
uncertainty_ns = [0.008, 0.031]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.031]

[[timing.port]]
name = ["hit*"]
modes = ["func"]
input_ns = [0.0, 0.540]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["trk_in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[limits]
ir_drop_pct = 1.5

[[goal]]
figure = "bench_cycles_per_step"
max = 2.0

[[goal]]
figure = "bench_step_gap_max"
max = 32

[[goal]]
figure = "bench_tracks_per_event"
min = 24

# Outline fixed at RTL freeze: 310.392 x 238.680 um (1.30:1), which gives the
# partitions their 54% utilization with channels of 11.88 um.
[[goal]]
figure = "die_area_um2"
max = 74085
