include = "signoff/l2_data_tile.limits.toml"
design = "design.json"

[files]
synth = "build/l2_data_tile/synth/l2_data_tile.v"
def = "build/l2_data_tile/final/l2_data_tile.def"
gds = "build/l2_data_tile/final/l2_data_tile.gds"

[[mode]]
name = "full"
sdc = ["constraints/l2_data_tile/full.sdc"]

[[mode]]
name = "safe"
sdc = ["constraints/l2_data_tile/safe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2_data_tile/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
