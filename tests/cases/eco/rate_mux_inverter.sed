# The ECO's new inverter on the rate mux synchronizer's output, turned into a buffer
/sg13g2_inv_1 eco_ref_off_pll_sync_q /,/;/ {
  s/sg13g2_inv_1/sg13g2_buf_1/
  s/\.Y(/.X(/
}
