# Tile top level, 125 MHz grade after its first metal-only change (release 2.1.1): limits from the specification, with pll_clk at 8.0 ns
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # twice the planned 14,000 of the top's own, a ceiling

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail in this grade

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.0             # crossings and asynchronous inputs, under one core period less its uncertainty

[[timing.clock]]
name = ["pll_clk*"]
modes = ["full", "safe", "shift"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]   # 3% of the period for setup, 50 ps for hold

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
input_ns = [0.0, 3.2]         # 40% of the 8.0 ns core period
output_ns = [0.0, 3.2]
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

# one access per cycle in each bank: 4 x 32 bytes x 125 MHz = 16.0 GB/s, less the
# measuring window's edges (14.719 GB/s measured for 14.72 at 115 MHz)
[[goal]]
figure = "bench_tile_gbps"
min = 15.99

[[goal]]
figure = "bench_max_read_latency_cycles"
max = 7

# shortest l2_clk phase that the bench prints (the figure of its workload run)
[[goal]]
figure = "bench_l2_clk_min_phase_ns"
min = 3.9

# the outline of the 115 MHz grade, so the grade is a drop-in: bounding square of 4,294.08 um,
# of which the L is three quarters
[[goal]]
figure = "die_area_um2"
max = 18440000
