# l2_bank global route: routes, antenna repair, timing repair on routed estimates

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
set_dont_use $dont_use_cells

# global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $out/reports/routed

# repair
# The repaired cells are routed again incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_routed
repair_timing -hold -hold_margin $hold_margin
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
save_stage $out grt
