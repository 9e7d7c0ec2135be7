kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.75, 0.75]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "wi_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "eo_*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[goal]]
figure = "align_cycles_per_two_lanes"
value = "bench_align_cycles * bench_lanes / 2"
max = 560

[[goal]]
figure = "dwell_cycles_per_two_lanes"
value = "bench_dwell_cycles * bench_lanes / 2"
max = 28000

# Outline frozen at RTL freeze: die 1,878.24 x 1,345.68 um
[[goal]]
figure = "die_area_um2"
max = 2527511
