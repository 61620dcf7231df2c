kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["err_irq"]
modes = ["func"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_requests_per_cycle"
min = 2.0

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 10

[[goal]]
figure = "bench_failover_latency_cycles"
max = 20

[[goal]]
figure = "die_area_um2"
max = 101000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.05
max = 1.15
