# Bank partition, 125 MHz grade with spare cells (release 2.1): limits from the specification, with pll_clk at 8.0 ns
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the planned 16,000, a ceiling

[limits]
ir_drop_pct = 1.0              # the partition's share of 3% per rail in this grade

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["pll_clk*"]
modes = ["full"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]   # 3% of the period for setup, 50 ps for hold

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

# the outline of the 115 MHz grade, so the grade is a drop-in: 2,010.00 x 990.36 um
[[goal]]
figure = "die_area_um2"
max = 1991000
