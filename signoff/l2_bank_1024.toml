# The partition of release 3.0, the 1,024-row derivative, laid out from synthesis in its own
# build tree.
include = "signoff/l2_bank_1024.limits.toml"
design = "designs/l2_bank_1024.json"

[files]
synth = "build/d30/work/l2_bank/synth/l2_bank_1024.v"
def = "build/d30/work/l2_bank/final/l2_bank_1024.def"
gds = "build/d30/work/l2_bank/final/l2_bank_1024.gds"

[[mode]]
name = "full"
sdc = ["build/d30/src/constraints/l2_bank/full.sdc"]

[[mode]]
name = "safe"
sdc = ["build/d30/src/constraints/l2_bank/safe.sdc"]

[[mode]]
name = "shift"
sdc = ["build/d30/src/constraints/l2_bank/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# The partition at its own ports, for what the tile never drives: takeover timed to the edge, element
# settings that change after their start edge, and requests that meet an element run without ownership.
[[extra_bench]]
top = "tb_l2_bank"
files = ["build/d30/src/model/l2_tile_spec_pkg.sv", "build/d30/src/model/l2_ecc_pkg.sv", "build/d30/src/model/l2_bank_model_pkg.sv", "build/d30/src/tb/tb_l2_bank.sv"]
plusargs = ["+seed=1", "+seed=2"]

# partition budgets
# Bank ports: the tile's 40% of the period plus its port buffer, the channel and the clock pin
# window (0.3 ns), counted from the clock pin as the controller's l2_clk is. Service ports: half
# the period, for the repeated wires from the top logic. Chain ports: 60% of the period, for the
# scan codec and its route across the tile.
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["full"]
against = "pin"
input_ns = [0.0, 3.78]
output_ns = [0.0, 3.78]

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
