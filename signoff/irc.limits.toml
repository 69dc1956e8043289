kind = "block"
kit = "ihp-sg13g2"
cells = 62000
related_clocks = [["core_clk", "cfg_clk"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 16.94
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "vi_*"
modes = ["func"]
input_ns = [0.8, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "vo_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_sweep"
max = 1025

[[goal]]
figure = "bench_latency_cycles"
max = 20

[[goal]]
figure = "die_area_um2"
max = 3430000
