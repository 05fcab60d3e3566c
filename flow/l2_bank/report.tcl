# l2_bank timing of a saved stage in one mode

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/config.tcl
set_thread_count 4

read_libraries $macro_masters
read_db $::env(PREVIOUS)
read_sdc $::env(SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_stage_timing $::env(STAGE_DIR)
