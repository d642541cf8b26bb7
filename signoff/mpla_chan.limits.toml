# Manitoulin-PLA channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 18000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "ch_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[goal]]
figure = "die_area_um2"
max = 1557000

[[goal]]
figure = "bench_samples_per_clock"
min = 4.0

[[goal]]
figure = "bench_stop_latency_max"
max = 5

[[goal]]
figure = "bench_restart_latency_max"
max = 7
