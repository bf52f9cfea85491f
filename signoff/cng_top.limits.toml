kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "deq_*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "fwd_*"
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_port_gbps"
min = 800.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
min = 103612.6
max = 103633.4

[[goal]]
figure = "die_width_um"
min = 239.845
max = 239.892

[[goal]]
figure = "die_height_um"
min = 431.96
max = 432.04
