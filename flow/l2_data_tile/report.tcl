# l2_data_tile timing of a saved stage in one mode, at slow and fast

set session_corners {slow fast}
source $::env(FLOW_DIR)/l2_data_tile/setup.tcl

if {$::env(TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(TREE)} {
    set_propagated_clock [all_clocks]
}
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
report_corner_timing $out
