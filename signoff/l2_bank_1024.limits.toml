# Bank partition of the 1,024-row derivative (release 3.0): limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the planned 16,000, a ceiling

[limits]
ir_drop_pct = 1.5              # the partition's share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["pll_clk*"]
modes = ["full"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["ref_clk*"]
modes = ["safe"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline of the derivative: 1.2's width and channel with the taller macros, 2,010.00 x 1,281.42 um
[[goal]]
figure = "die_area_um2"
max = 2576000
