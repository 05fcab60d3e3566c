# The partition after its late change by ECO (ERROR_ROW at window offset 0x03), signed off on
# the patched sources and the changed layout, with the released layout as its start.
include = "signoff/l2_bank_eco.limits.toml"
design = "designs/l2_bank_eco.json"

[files]
synth = "build/eco/l2_bank/synth/l2_bank.v"
def = "build/eco/l2_bank/layout/l2_bank.def"
gds = "build/eco/l2_bank/layout/l2_bank.gds"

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
files = ["build/eco/src/model/l2_tile_spec_pkg.sv", "build/eco/src/model/l2_ecc_pkg.sv", "build/eco/src/model/l2_bank_model_pkg.sv", "build/eco/src/tb/tb_l2_bank.sv"]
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

# The ECO adds cells and moves nothing else: the released ports, pins, order, outline,
# placement and clock tree stand. Its added gates and the fill it cleared and put back change
# none of these.
[frozen]
start = "build/l2_bank/final/l2_bank.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["error_row*", "error_corrected*", "error_uncorrectable*"]
reason = "the ECO's own list (eco_changes.txt): the 11 registers of ERROR_ROW are new clock sinks, each on a leaf of the released tree with room for it"
