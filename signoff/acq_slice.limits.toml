kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline fixed at RTL freeze (824.16 x 1,712.34 um)
[[goal]]
figure = "die_area_um2"
max = 1411500
