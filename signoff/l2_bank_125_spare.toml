# The partition of release 2.1: the 125 MHz grade laid out again with spare cells, in its own
# build tree.
include = "signoff/l2_bank_125_spare.limits.toml"
design = "designs/l2_bank_125_spare.json"

[files]
synth = "build/g21/work/l2_bank/synth/l2_bank.v"
def = "build/g21/work/l2_bank/final/l2_bank.def"
gds = "build/g21/work/l2_bank/final/l2_bank.gds"

[[mode]]
name = "full"
sdc = ["build/g21/src/constraints/l2_bank/full.sdc"]

[[mode]]
name = "safe"
sdc = ["build/g21/src/constraints/l2_bank/safe.sdc"]

[[mode]]
name = "shift"
sdc = ["build/g21/src/constraints/l2_bank/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The partition at its own ports, for what the tile never drives: takeover timed to the edge, element
# settings that change after their start edge, and requests that meet an element run without ownership.
[[extra_bench]]
top = "tb_l2_bank"
files = ["build/g21/src/model/l2_tile_spec_pkg.sv", "build/g21/src/model/l2_ecc_pkg.sv", "build/g21/src/model/l2_bank_model_pkg.sv", "build/g21/src/tb/tb_l2_bank.sv"]
plusargs = ["+seed=1", "+seed=2"]

# partition budgets
# Bank ports: the tile's 40% of the period less its port buffer, the channel and the clock pin
# window (0.3 ns), counted from the clock pin as the controller's l2_clk is. Service ports: half
# the period, for the repeated wires from the top logic. Chain ports: 60% of the period, for the
# scan codec and its route across the tile.
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["full"]
against = "pin"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["safe"]
against = "pin"
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["shift"]
against = "pin"
input_ns = [0.0, 16.3]
output_ns = [0.0, 16.3]

[[timing.port]]
name = ["chain_*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["rst_n", "test_mode", "bist_*", "inject_*", "cfg_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["chain_in*", "chain_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

# The grade is a drop-in for the 115 MHz partition, so its ports, pins, pin order and outline
# are those of the 115 MHz layout, which releases 1.1 and 1.2 kept as they were.
[frozen]
start = "build/l2_bank/final/l2_bank.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 125 MHz grade is laid out again from synthesis; only its ports, pins, pin order and outline must stay as the 115 MHz grade's"
