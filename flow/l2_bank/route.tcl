# l2_bank detailed route and fill

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/config.tcl
set_thread_count 4
set out $::env(STAGE_DIR)

read_corner_libraries $macro_masters $corners
read_db $::env(PREVIOUS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
regexp {^(\w+)-(\w+)$} $signal_layers - lowest highest
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $out/antenna.rpt

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# The router's checker runs again on the filled layout, so that its count is the one saved.
set markers [router_marker_count $out/drc_filled.rpt]
set wiring [wiring_fault_count]
set antennas [check_antennas]
set report [open $out/route_summary.txt w]
puts $report "router_markers $markers"
puts $report "wiring_faults $wiring"
puts $report "antenna_violations $antennas"
close $report
save_stage $out route
