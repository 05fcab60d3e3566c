# Tile top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # twice the planned 14,000 of the top's own, a ceiling

[limits]
ir_drop_pct = 1.5              # the top's share of 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0             # crossings and asynchronous inputs

[[timing.clock]]
name = ["pll_clk*"]
modes = ["full", "safe", "shift"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["ref_clk*"]
modes = ["full", "safe", "shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["ring_clk*"]
modes = ["full", "safe", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["bank*"]
modes = ["full"]
input_ns = [0.0, 3.48]
output_ns = [0.0, 3.48]
against = "pin"

[[timing.port]]
name = ["bank*"]
modes = ["safe"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["bank*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["full", "safe", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
load_ff = 20.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
load_ff = 20.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_tile_gbps"
min = 14.7

[[goal]]
figure = "bench_max_read_latency_cycles"
max = 7

# outline at RTL freeze: bounding square of 4,294.08 um, of which the L is three quarters
[[goal]]
figure = "die_area_um2"
max = 18440000
