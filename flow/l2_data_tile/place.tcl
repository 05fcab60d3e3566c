# l2_data_tile placement: the top logic around the partitions, with the top's scan chains

source $::env(FLOW_DIR)/l2_data_tile/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/l2_data_tile/scan.tcl
read_sdc $::env(SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement
global_placement -density $place_density

# scan chains
# Chains are cut from the first placement, so that every link is short.
set flops [scan_flops [dict values $scan_twins]]
set core_flops [flops_on_clock $core_clock_driver X $flops]
set ring_flops [flops_on_clock $ring_clock_driver X $flops]
set stray [expr {[llength $flops] - [llength $core_flops] - [llength $ring_flops]}]
if {$stray != 0} {
    error "place: $stray scan flops are clocked by neither the core clock nor the ring side"
}
set chains [order_scan_chains $core_flops $core_chain_count $synchronizer_first_stages]
lappend chains {*}[order_scan_chains $ring_flops 1 $synchronizer_first_stages]
set listing [open $out/chains.txt w]
set index 0
foreach order $chains {
    set length [stitch_top_chain $order [format $chain_head $index] [format $chain_tail $index] \
        $scan_enable_port]
    puts $listing "chain [expr {$first_top_chain + $index}] $length"
    foreach inst $order {
        puts $listing "  [$inst getName]"
    }
    incr index
}
close $listing

# timing-driven placement
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
report_stage_timing $out/global
save_stage $out global

# repair and legal placement
# This also buffers the scan enable into a tree under the fan-out limit of 8.
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing $out/reports
report_design_area
save_stage $out placed
