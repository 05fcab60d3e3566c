# l2_data_tile clock tree: trunk to the notch corner, partition pins balanced, repair at both corners

set session_corners {slow fast}
source $::env(FLOW_DIR)/l2_data_tile/setup.tcl
read_sdc $::env(SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set corner [lindex $corners 0]

# trunk geometry
# The trunk leaves the clock controller's output, runs north beside the service area of the
# southwest quarter and then east to a point just inside the notch corner.
lassign [[$block findInst $core_clock_driver] getLocation] root_x root_y
set root_x [microns $root_x]
set root_y [microns $root_y]
set quarter [microns [[[lindex [bank_instances] 1] getBBox] yMin]]
set corner_x [expr {$quarter - $corner_inset}]
set corner_y [expr {$quarter - $corner_inset}]
set rise [expr {$corner_y - $root_y}]
set run [expr {$corner_x - $root_x}]
set length [expr {$rise + $run}]
proc trunk_point {distance} {
    global root_x root_y rise corner_y
    if {$distance <= $rise} {
        return [list $root_x [expr {$root_y + $distance}]]
    }
    return [list [expr {$root_x + $distance - $rise}] $corner_y]
}

# branches at the corner
set branch_buffers {}
foreach bank [bank_instances] {
    set pin [get_pins [$bank getName]/$bank_clock_pin]
    lappend branch_buffers [insert_buffer -buffer_cell $branch_cell -load_pins [list $pin] \
        -location [list $corner_x $corner_y] -buffer_name clock_branch -net_name clock_branch]
}
set l2_buffer [$block findInst $l2_clock_buffer]
$l2_buffer setLocation [expr {round($corner_x * $units)}] [expr {round($corner_y * $units)}]
$l2_buffer setPlacementStatus PLACED
set corner_loads [lmap buffer $branch_buffers { get_pins [get_full_name $buffer]/A }]
lappend corner_loads [get_pins $l2_clock_buffer/A]
set previous [insert_buffer -buffer_cell $trunk_cell -load_pins $corner_loads \
    -location [list $corner_x $corner_y] -buffer_name clock_corner -net_name clock_corner]
set trunk_buffers [list $previous]

# trunk buffers
# Evenly spaced, no further apart than one step, counted back from the corner.
set count [expr {int(ceil($length / $trunk_step)) - 1}]
for {set index $count} {$index >= 1} {incr index -1} {
    set point [trunk_point [expr {$length * $index / ($count + 1)}]]
    set previous [insert_buffer -buffer_cell $trunk_cell -load_pins [list [get_pins [get_full_name $previous]/A]] \
        -location $point -buffer_name clock_trunk -net_name clock_trunk]
    lappend trunk_buffers $previous
}
puts [format "trunk: %.0f um from (%.1f, %.1f) to (%.1f, %.1f), %d buffers and %d branches" \
    $length $root_x $root_y $corner_x $corner_y [llength $trunk_buffers] [llength $branch_buffers]]

# The trunk and branch nets keep to the upper layers, and repair leaves their cells alone.
set trunk_nets {}
foreach buffer [concat $trunk_buffers $branch_buffers] {
    lappend trunk_nets [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
}
set_dont_touch [concat $trunk_buffers $branch_buffers [list [get_cells $l2_clock_buffer]]]
set_dont_touch $trunk_nets
net_routing_layers $trunk_layers $trunk_nets
detailed_placement

# leaf trees
# Every net that reaches a register clock pin gets its own tree, the root net included, where
# the first trunk buffer counts as a sink with the trunk and the partitions' insertion from
# their Liberty behind it. The top's registers are so balanced to the partitions' registers.
set trunk_names [lmap net $trunk_nets { get_full_name $net }]
set leaf_nets {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [get_nets -of_objects $pin]]
    if {$name ni $leaf_nets && $name ni $trunk_names} {
        lappend leaf_nets $name
    }
}
puts "leaf trees on [llength $leaf_nets] nets"
clock_tree_synthesis -clk_nets $leaf_nets -sink_clustering_size $tree_leaf_size \
    {*}[clock_tree_bounds $tree_max_skew $tree_sink_slew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $out/cts.rpt

# trunk delay
# The tree builder balances the top's registers against the partitions' registers with the
# trunk priced by placement estimates, which read the TopMetal1 trunk some 0.25 ns slower than
# extraction, so the top's registers come out late. The offset that the builder chose between
# the mean arrival at the top's registers and at the partition pins is kept, and the trunk
# gets delay cells at its root until, on global routes, the pins are that far behind the
# registers again, plus the margin by which global routes still read the trunk too slow.
set clock_name [get_full_name [get_clocks *_core]]
set partition_pins [lmap bank [bank_instances] { get_pins [$bank getName]/$bank_clock_pin }]
set top_registers {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne $bank_master} {
        lappend top_registers $pin
    }
}
proc pin_arrival {pin} {
    global clock_name corner
    clock_arrival $pin $clock_name $corner
}
proc mean_arrival {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { pin_arrival $pin }]] / [llength $pins]}
}
set offset [expr {[mean_arrival $top_registers] - [mean_arrival $partition_pins]}]

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
unset_dont_touch $trunk_nets
unset_dont_touch [concat $trunk_buffers $branch_buffers [list [get_cells $l2_clock_buffer]]]

# Routes a delay cell in before the given load pins and returns the new arrival of one of them.
proc try_delay {cell loads pin} {
    global_route -start_incremental
    set delay [insert_buffer -buffer_cell $cell -load_pins $loads \
        -buffer_name clock_pin_delay -net_name clock_pin_delay]
    set_dont_touch $delay
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    pin_arrival $pin
}

# Adds delay cells before the loads while one of the candidates brings the pin's arrival
# closer to the goal, and returns the cells added.
proc delay_to {loads pin goal} {
    global branch_delay_cells
    set added {}
    set error [expr {$goal - [pin_arrival $pin]}]
    while {$error > 0 && [llength $added] < 12} {
        set best ""
        set best_error $error
        foreach cell $branch_delay_cells {
            try_begin
            set next [expr {$goal - [try_delay $cell $loads $pin]}]
            try_end 0
            if {abs($next) < abs($best_error)} {
                set best $cell
                set best_error $next
            }
        }
        estimate_parasitics -global_routing
        if {$best eq ""} {
            break
        }
        set error [expr {$goal - [try_delay $best $loads $pin]}]
        lappend added $best
    }
    return $added
}

set top_mean [mean_arrival $top_registers]
set pin_mean [mean_arrival $partition_pins]
set trunk_root [get_pins [get_full_name [lindex $trunk_buffers end]]/A]
set first_pin [lindex $partition_pins 0]
set goal [expr {[pin_arrival $first_pin] + $top_mean - $pin_mean - $offset + $trunk_route_allowance}]
set added [delay_to [list $trunk_root] $first_pin $goal]
puts [format "trunk root: delay cells {%s}, pins %.3f ns after the top's registers' mean %.3f ns, against %.3f ns from the tree builder" \
    $added [expr {[mean_arrival $partition_pins] - $top_mean + $offset}] $top_mean $offset]

# partition pin window
# The far branches run the length of a channel, so the near pins and l2_clk get delay cells
# until each is within the tolerance of the partition pins' mean arrival, on global routes.
set mean [mean_arrival $partition_pins]
set near_pins [concat $partition_pins [list [get_pins $l2_clock_buffer/X]]]
foreach pin $near_pins {
    if {[get_full_name $pin] eq "$l2_clock_buffer/X"} {
        set load [get_pins $l2_clock_buffer/A]
    } else {
        set load $pin
    }
    set added {}
    if {$mean - [pin_arrival $pin] > $pin_tolerance} {
        set added [delay_to [list $load] $pin $mean]
    }
    puts [format "%-24s delay cells {%s}, arrives %.3f ns, %+.3f ns from the partition pins' mean" \
        [get_full_name $pin] $added [pin_arrival $pin] [expr {[pin_arrival $pin] - $mean}]]
}
set trunk_nets [lsort -unique [concat $trunk_nets [get_nets -of_objects [get_pins -of_objects \
    [get_cells -quiet clock_pin_delay*] -filter "direction == output"]]]]
set_dont_touch $trunk_nets
set_dont_touch [concat $trunk_buffers $branch_buffers [list [get_cells $l2_clock_buffer]]]
detailed_placement
estimate_parasitics -placement
report_corner_timing $out/reports/tree

# constraints on the built tree
# The port delays are read again now that at_mean_arrival can name a register near the mean
# arrival as their reference pin, in every mode.
read_modes
estimate_parasitics -placement

# repair
# The port buffers and their nets stay as placed. The channels have room for one buffer a
# port and no more: hold padding there overflowed them at global route, so the bank inputs'
# hold is left to the partition.
set held [bank_port_paths]
set_dont_touch $held
puts "port buffers and nets held at the partition pins: [llength $held]"
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report
set window [open $out/partition_pins.txt w]
foreach pin $near_pins {
    puts $window [format "%-24s %.3f" [get_full_name $pin] [pin_arrival $pin]]
}
close $window
report_corner_timing $out/reports
report_clock_latency -digits 3 > $out/reports/latency.rpt
report_clock_skew -digits 3 > $out/reports/skew.rpt
report_design_area
connect_supplies
save_stage $out cts
