model/l2_tile_spec_pkg.sv
model/l2_ecc_pkg.sv
model/l2_bank_model_pkg.sv
model/l2_tile_model_pkg.sv
tb/tb_l2_data_tile.sv
