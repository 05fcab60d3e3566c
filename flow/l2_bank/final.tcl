# l2_bank final views: database, DEF, netlist, parasitics and timing of the routed layout

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/config.tcl
set_thread_count 4
set out $::env(STAGE_DIR)

read_corner_libraries $macro_masters $corners
read_db $::env(PREVIOUS)

# layout
# Written ahead of extraction, which drops the router's patches from the database.
save_stage $out $design
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_power.v

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef

# timing
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $out/$design.spef
report_corner_timing $out/reports
report_clock_latency -digits 3 > $out/reports/latency.rpt
report_design_area
