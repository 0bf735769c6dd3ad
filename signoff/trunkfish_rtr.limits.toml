kind = "block"
kit = "asap7"
cells = 94000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["inj_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["ej_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["crd_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[goal]]
figure = "bench_port_gbps_min"
min = 281.6

[[goal]]
figure = "bench_straight_latency_cycles"
max = 5

[[goal]]
figure = "bench_turn_latency_cycles"
max = 7

# outline fixed at RTL freeze: die 127.98 x 261.36 um at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 33450
