# l2_data_tile detailed route and fill

set session_corners {slow fast}
source $::env(FLOW_DIR)/l2_data_tile/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
net_routing_layers $trunk_layers [trunk_nets]

# detailed route
# The router alone may take 8 threads.
set_thread_count $route_threads
regexp {^(\w+)-(\w+)$} $signal_layers - lowest highest
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest \
    -droute_end_iter 64 -verbose 1

# antennas
# Inputs of banks 0 and 1 whose nets inside the partition are already near the ratio limit
# can go over it with the top's wire added. The channels hold no rows for a diode, so the
# repair bridges them on the detailed routes, and the router runs again.
for {set round 1} {$round <= 3 && [check_antennas -report_file $out/antenna_$round.rpt] > 0} {incr round} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $out/drc_$round.rpt -bottom_routing_layer $lowest -top_routing_layer $highest \
        -droute_end_iter 64 -verbose 1
}
set_thread_count 4
check_antennas -report_file $out/antenna.rpt

# fill
filler_placement $filler_cells
connect_supplies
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
