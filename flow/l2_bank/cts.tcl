# l2_bank clock tree: tree, port budgets on the built tree, repair at both corners

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/config.tcl
set_thread_count 4
set out $::env(STAGE_DIR)

read_corner_libraries $macro_masters $corners
read_db $::env(PREVIOUS)
read_sdc $::env(SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# tree
clock_tree_synthesis -sink_clustering_size $tree_leaf_size {*}[clock_tree_bounds $tree_max_skew $tree_sink_slew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $out/cts.rpt
report_corner_timing $out/reports/tree

# SRAM clocks
# The tree builder reaches some SRAM clock pins up to 0.25 ns before the stage-C registers that
# take their data. Each such pin gets delay buffers until it is within the tolerance of their
# mean, so that the SRAM read path and the hold padding into the SRAMs see the balanced tree.
set clock [get_full_name [lindex [all_clocks] 0]]
set corner [lindex $corners 0]
set stage_c {}
set sram_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_full_name [$pin instance]]
    if {[string match $stage_c_registers $instance]} {
        lappend stage_c [clock_arrival $pin $clock $corner]
    } elseif {[get_property [$pin instance] ref_name] in $macro_masters} {
        lappend sram_clock_pins [get_full_name $pin]
    }
}
set stage_c_mean [expr {[tcl::mathop::+ {*}$stage_c] / [llength $stage_c]}]
foreach name $sram_clock_pins {
    set pin [get_pins $name]
    set added 0
    while {$stage_c_mean - [clock_arrival $pin $clock $corner] > $sram_clock_tolerance && $added < 4} {
        set buffer [insert_buffer -buffer_cell $sram_clock_delay_cell -load_pins [list $pin] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay]
        set_dont_touch $buffer
        estimate_parasitics -placement
        incr added
    }
    puts [format "%s: %d delay buffers, %+.3f ns from the stage-C mean of %.3f ns" $name $added \
        [expr {[clock_arrival $pin $clock $corner] - $stage_c_mean}] $stage_c_mean]
}
detailed_placement

# constraints on the built tree
# The port delays are read again now that at_mean_arrival can name a register near the mean
# arrival as their reference pin.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin_tree
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corner_timing $out/reports
report_clock_latency -digits 3 > $out/reports/latency.rpt
report_clock_skew -digits 3 > $out/reports/skew.rpt
report_design_area
save_stage $out cts
