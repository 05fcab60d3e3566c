# l2_data_tile global route: routes, timing repair on routed estimates, antenna diodes

set session_corners {slow fast}
source $::env(FLOW_DIR)/l2_data_tile/setup.tcl
read_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
net_routing_layers $trunk_layers [trunk_nets]
set_dont_touch [bank_port_paths]

# global route
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $out/reports/routed

# repair
# The repaired cells are routed again incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
foreach {mode value} $scan_enable_case {
    set_mode $mode
    unset_case_analysis [get_ports $scan_enable_port]
}
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
foreach {mode value} $scan_enable_case {
    set_mode $mode
    set_case_analysis $value [get_ports $scan_enable_port]
}
set_mode [lindex $modes 0]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

# antennas
# Diodes go in after the last change of routes, which would otherwise undo them.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $out/antenna.rpt
estimate_parasitics -global_routing

report_corner_timing $out/reports
report_design_area
connect_supplies
save_stage $out grt
