# Manitoulin-PLA top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["ch0_clk", "ch1_clk", "ch2_clk", "ch3_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.port]]
name = ["ch0_data*", "ch0_mark", "ch1_data*", "ch1_mark", "ch2_data*", "ch2_mark", "ch3_data*", "ch3_mark"]
modes = ["func"]
input_ns = [1.0, 4.0]
against = "pin"

[[timing.port]]
name = ["res_tdata*", "res_tvalid", "res_tready", "res_tlast"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_samples_per_clock"
min = 4.0

[[goal]]
figure = "bench_predict_per_clock"
min = 1.0

[[goal]]
figure = "bench_stop_latency_max"
max = 5

[[goal]]
figure = "bench_restart_latency_max"
max = 7

[[goal]]
figure = "die_area_um2"
max = 7677000
