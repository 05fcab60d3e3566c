# l2_data_tile final views: database, DEF, netlist, parasitics and timing of the routed layout

set session_corners {slow fast}
source $::env(FLOW_DIR)/l2_data_tile/setup.tcl

# layout
# Written ahead of extraction, which drops the router's patches from the database.
save_stage $out $design
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_power.v

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef

# timing
read_modes
read_spef $out/$design.spef
report_corner_timing $out/reports
report_clock_latency -digits 3 > $out/reports/latency.rpt
report_design_area
