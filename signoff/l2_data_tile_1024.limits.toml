# Tile top level of the 1,024-row derivative (release 3.0): limits from the specification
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

# shortest l2_clk phase that the bench prints (the figure of its workload run)
[[goal]]
figure = "bench_l2_clk_min_phase_ns"
min = 3.9

# outline of the derivative: bounding square of 4,777.92 um, of which the L is the square
# less the 2,630.88 um notch
[[goal]]
figure = "die_area_um2"
max = 22829000
