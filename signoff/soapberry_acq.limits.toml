kind = "block"
kit = "ihp-sg13g2"
cells = 52000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 12.219
uncertainty_ns = [0.05, 0.367]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "chip_*"
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "cand_ready"
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 6.9]
output_ns = [0.0, 7.7]
against = "pin"

[[goal]]
figure = "bench_bin_cycles"
max = 1600

[[goal]]
figure = "bench_period_cycles"
max = 13000

# Outline fixed at RTL freeze (3,377.28 x 2,036.16 um = 6,876,682 um2), neither larger nor smaller
[[goal]]
figure = "die_area_um2"
min = 6876000
max = 6877000
