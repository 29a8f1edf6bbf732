kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8889

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "rt_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core*"
modes = ["func", "shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_inject_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_eject_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_eject_latency_cycles"
max = 20

[[goal]]
figure = "die_area_um2"
max = 220000
