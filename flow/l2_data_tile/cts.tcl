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

# branches
# Each branch buffer stands at its partition pin, so the far pins see the same sharp edge as
# the near ones. Behind a channel-long wire their slew was 2.5 times the near pins', and the
# partitions' own trees were 0.09 ns slower there.
set branch_buffers {}
foreach bank [bank_instances] {
    set pin [get_pins [$bank getName]/$bank_clock_pin]
    lassign [[[$block findInst [$bank getName]] findITerm $bank_clock_pin] getAvgXY] found pin_x pin_y
    lappend branch_buffers [insert_buffer -buffer_cell $branch_cell -load_pins [list $pin] \
        -location [list [microns $pin_x] [microns $pin_y]] -buffer_name clock_branch -net_name clock_branch]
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
# The top's registers are aimed at the middle of the partitions' own sink window, which the
# partition's timing view gives as its least and greatest clock tree path at the pin's slew.
# The tree builder balances them to a single insertion of that view instead, and where that
# left them early the whole of the difference became tile skew.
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

# Clock tree path of the partition's view at the given input slew, least or greatest.
proc quoted_after {text marker start} {
    set at [string first $marker $text $start]
    if {$at < 0} {
        return ""
    }
    set first [expr {$at + [string length $marker]}]
    string range $text $first [expr {[string first "\"" $text $first] - 1}]
}
proc view_tree_path {kind slew} {
    global corner
    set input [open [bank_view $corner] r]
    set text [read $input]
    close $input
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
    set table_at [string first "cell_rise(" $text $at]
    set template [string range $text [expr {$table_at + 10}] [expr {[string first ")" $text $table_at] - 1}]]
    set values [split [quoted_after $text "values(\"" $table_at] ,]
    set slews [split [quoted_after $text "index_1(\"" [string first "lu_table_template($template)" $text]] ,]
    if {$at < 0 || [llength $values] < 2 || [llength $values] != [llength $slews]} {
        error "view_tree_path: no ${kind}_clock_tree_path table in [bank_view $corner]"
    }
    set index 1
    while {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {
        incr index
    }
    set x0 [lindex $slews [expr {$index - 1}]]
    set x1 [lindex $slews $index]
    set y0 [lindex $values [expr {$index - 1}]]
    set y1 [lindex $values $index]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
unset_dont_touch $trunk_nets
unset_dont_touch [concat $trunk_buffers $branch_buffers [list [get_cells $l2_clock_buffer]]]

set pin_slew [tcl::mathfunc::max {*}[lmap pin $partition_pins { get_property $pin slew_max_rise }]]
set window_early [view_tree_path min $pin_slew]
set window_late [view_tree_path max $pin_slew]
set offset [expr {$clock_late_derate * ($window_early + $window_late) / 2.0}]
puts [format "partition sink window: %.3f to %.3f ns behind its pin at a slew of %.3f ns, aim %.3f ns late" \
    $window_early $window_late $pin_slew $offset]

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

# Global routes read the gap too long by the allowance, so it is aimed that much further.
# Top registers that come late delay the trunk's root, and early ones the other loads of the
# root net, which carry the top's leaf trees.
set top_mean [mean_arrival $top_registers]
set pin_mean [mean_arrival $partition_pins]
set gap_error [expr {$top_mean - $pin_mean - ($offset + $tree_gap_allowance)}]
set trunk_root [get_pins [get_full_name [lindex $trunk_buffers end]]/A]
set first_pin [lindex $partition_pins 0]
set first_register [lindex $top_registers 0]
if {$gap_error > 0} {
    set added [delay_to [list $trunk_root] $first_pin [expr {[pin_arrival $first_pin] + $gap_error}]]
    set side trunk
} else {
    set root_net [get_nets -of_objects [get_pins $core_clock_driver/X]]
    set top_loads {}
    foreach load [get_pins -of_objects $root_net -filter "direction == input"] {
        if {[get_full_name $load] ne [get_full_name $trunk_root]} {
            lappend top_loads $load
        }
    }
    set added [delay_to $top_loads $first_register [expr {[pin_arrival $first_register] - $gap_error}]]
    set side "top's leaf trees"
}
set top_mean [mean_arrival $top_registers]
set pin_mean [mean_arrival $partition_pins]
puts [format "root delay on the %s: cells {%s}, top's registers %.3f ns behind the pins (aim %.3f and %.3f allowance), was %+.3f ns off" \
    $side $added [expr {$top_mean - $pin_mean}] $offset $tree_gap_allowance $gap_error]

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
