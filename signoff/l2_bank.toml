include = "signoff/l2_bank.limits.toml"
design = "designs/l2_bank.json"

[files]
synth = "build/l2_bank/synth/l2_bank.v"
def = "build/l2_bank/final/l2_bank.def"
gds = "build/l2_bank/final/l2_bank.gds"

[[mode]]
name = "full"
sdc = ["constraints/l2_bank/full.sdc"]

[[mode]]
name = "safe"
sdc = ["constraints/l2_bank/safe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2_bank/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The partition at its own ports, for what the tile never drives: takeover timed to the edge, element
# settings that change after their start edge, and requests that meet an element run without ownership.
[[extra_bench]]
top = "tb_l2_bank"
files = ["model/l2_tile_spec_pkg.sv", "model/l2_ecc_pkg.sv", "model/l2_bank_model_pkg.sv", "tb/tb_l2_bank.sv"]
plusargs = ["+seed=1", "+seed=2"]

# partition budgets
# Bank ports: the tile's 40% of the period less its port buffer, the channel and the clock pin
# window (0.3 ns). Service ports: half the period, for the repeated wires from the top logic.
# Chain ports: 60% of the period, for the scan codec and its route across the tile.
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["full"]
input_ns = [0.0, 3.78]
output_ns = [0.0, 3.78]

[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["safe"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["shift"]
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
