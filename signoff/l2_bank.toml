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

# partition budgets, from the tile's 40% less the channel and port buffer
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["full"]
input_ns = [0.0, 3.78]
output_ns = [-0.6, 3.78]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["chain_in*", "chain_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"
