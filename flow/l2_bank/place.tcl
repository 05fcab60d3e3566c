# l2_bank placement: global placement, scan stitching, repair, legal placement

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/config.tcl
set_thread_count 4
set out $::env(STAGE_DIR)

read_corner_libraries $macro_masters slow
read_db $::env(PREVIOUS)
read_sdc $::env(SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# first placement
global_placement -density $place_density -skip_io
save_stage $out/first first

# scan chains
# Chains are cut from the first placement, so that every link is short.
set flops [scan_flops [dict values $scan_twins]]
set chains [order_scan_chains $flops $scan_chain_count $synchronizer_first_stages]
set lengths [stitch_scan_chains $chains $scan_enable_port $scan_in_bus $scan_out_bus]
write_scan_chains $out/chains.txt $chains $scan_in_bus $scan_out_bus
puts "scan chains: [llength $lengths], lengths [lsort -integer -unique $lengths]"

# port buffers
# Every port gets its own buffer. The scan enable is constant in this mode, which
# buffer_ports passes over, so it gets one by hand.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell $port_buffer -net $scan_enable_port -buffer_name ${scan_enable_port}_port_buffer

# timing-driven placement
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement

# repair
# This buffers the scan enable into a tree under the fan-out limit of 8, along with every
# other net over its slew, load or fan-out limit.
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_timing $out/reports
report_design_area
save_stage $out placed
