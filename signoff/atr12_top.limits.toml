kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.451

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 12.902
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["axi_phase"]
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["samp_*"]
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["err_*"]
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_sample_pair"
max = 2.0

[[goal]]
figure = "bench_merge_latency_cycles"
max = 80

[[goal]]
figure = "die_area_um2"
max = 7000000
