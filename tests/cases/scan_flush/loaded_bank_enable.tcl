# 100 pF on the top's wire into u_bank2/scan_en, so the partition's flops settle far too late
set_load 100.0 [get_nets -of_objects [get_pins u_bank2/scan_en]]
