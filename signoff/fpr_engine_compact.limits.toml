kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.6]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.6]

# every port, clocks too
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

# functional budgets by interface
[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "pix_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan shift budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# throughput and latency from the full-load run
[[goal]]
figure = "bench_band_cycles"
max = 4032

[[goal]]
figure = "bench_latency_cycles"
max = 80

# all six macros placed
[[goal]]
figure = "macro_area_um2"
min = 1010000

# area recovery: 85% of the release 1.0 die of 2,910,657 um2, frozen
[[goal]]
figure = "die_area_um2"
min = 2473000
max = 2474000
