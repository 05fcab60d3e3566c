# l2_bank timing of a saved stage in one mode, at every corner

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/config.tcl
set_thread_count 4

read_corner_libraries $macro_masters $corners
read_db $::env(PREVIOUS)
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
report_corner_timing $::env(STAGE_DIR)
