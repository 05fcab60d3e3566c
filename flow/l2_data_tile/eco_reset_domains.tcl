# l2_data_tile ECO: scan_en qualified by test_mode, and resets that every register of another
# reset domain sees change only at a clock edge, on a released routed database
#
# The core reset, the ring reset and the ring side's copy of the core reset become
# synchronously asserted: each synchronizer's first flop takes its reset port on D and both
# flops lose their clear, which moves to the tie net that held D. A new synchronizer with an
# asynchronous clear resets the ring node's output register alone. The ring node's response
# holding registers lose their reset. An AND gate puts test_mode ahead of every load of scan_en.

set session_corners {slow fast}
source $::env(FLOW_DIR)/l2_data_tile/setup.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
net_routing_layers $trunk_layers [trunk_nets]

# extraction of the start
# A folder holds sign-off's extraction by corner, a file the flow's own.
set extraction_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach corner $session_corners {
    if {[file isdirectory $::env(ECO_PARASITICS)]} {
        read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $extraction_names $corner].spef
    } else {
        read_spef -corner $corner $::env(ECO_PARASITICS)
    }
}
report_corner_timing $out/reports/before
eco_begin
set block [ord::get_db_block]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# A net held at 1 by a tie-high cell, through buffers.
proc tie_high_net {net} {
    set driver [eco_driver [eco_tree_root $net]]
    if {$driver eq "" || ![string match sg13g2_tiehi* [[[$driver getInst] getMaster] getName]]} {
        error "eco: [$net getName] is not held by a tie-high cell"
    }
    return $net
}

# An input of a placed cell taken from an existing tree, at a leaf with room near the cell.
proc tap_pin {inst pin example} {
    set tap [eco_tree_tap $example {*}[eco_centre $inst]]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        eco_touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $tap
    eco_touch $tap
    lappend ::eco_moved_pins "[$inst getName]/$pin"
    return $tap
}

# synchronizers asserted at the clock
# Each pair of flops was cleared from its reset port and took a constant 1. The first now takes
# the port's net, and the constant's tie net holds both clears.
set ring_reset ""
foreach {sync port} {u_core_reset_sync core_rst_n u_ring_core_reset_sync core_rst_n u_ring_reset_sync ring_rst_n} {
    set first [eco_find_inst "$sync.first\$*"]
    set second [eco_find_inst "$sync.second\$*"]
    set tie [tie_high_net [eco_pin_net [$first getName] D]]
    set port_net [eco_pin_net [$first getName] RESET_B]
    if {[eco_tree_root $port_net] ne [[$block findBTerm $port] getNet]} {
        error "eco: [$first getName] is not cleared from $port"
    }
    if {[eco_pin_net [$second getName] RESET_B] ne $port_net
            || [eco_pin_net [$second getName] D] ne [eco_pin_net [$first getName] Q]} {
        error "eco: $sync is not a chain of two flops cleared by one net"
    }
    eco_move_pin [$first getName] D $port_net
    tap_pin $first RESET_B $tie
    tap_pin $second RESET_B $tie
    if {$sync eq "u_ring_reset_sync"} {
        set ring_reset $port_net
        set ring_tie $tie
    }
    puts "eco: $sync asserted at the clock, D on [$port_net getName], clears on [$tie getName]"
}

# output register's own synchronizer
# Two new flops cleared from ring_rst_n, as the old ring synchronizer was, on the ring side's
# clock tree, and their bypass multiplexer.
set old_first [eco_find_inst {u_ring_reset_sync.first$*}]
set old_bypass [eco_find_inst {u_ring_reset_sync.u_bypass}]
set ring_clock [eco_pin_net [$old_first getName] CLK]
set scan_enable_example [eco_pin_net [$old_first getName] SCE]
set test_example [eco_pin_net [$old_bypass getName] S]
set new_first [eco_add sg13g2_sdfrbpq_1 {u_ring_output_reset_sync.first$_DFF_PN0_} \
    [list Q u_ring_output_reset_sync.first]]
set new_second [eco_add sg13g2_sdfrbpq_1 {u_ring_output_reset_sync.second$_DFF_PN0_} \
    [list D [eco_out $new_first Q] Q u_ring_output_reset_sync.second]]
set bypass [eco_add sg13g2_mux2_1 u_ring_output_reset_sync.u_bypass \
    [list A0 [eco_out $new_second Q] X ring_output_reset_n]]
foreach {inst beside} [list $new_first $old_first $new_second $old_first $bypass $old_bypass] {
    $inst setLocation {*}[$beside getLocation]
    $inst setPlacementStatus PLACED
}

# output register
# Nine clears, split over two buffers under the fan-out limit.
set output_flops [list [eco_find_inst {u_ring_node.ring_out_valid$*}]]
for {set bit 0} {$bit < 8} {incr bit} {
    lappend output_flops [eco_find_inst "u_ring_node.ring_out_data\\\[$bit\\\]\$*"]
}
set output_flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $output_flops]
foreach half {0 1} {
    set buffer [eco_add sg13g2_buf_2 eco_ring_output_reset_$half \
        [list A [eco_out $bypass X] X ring_output_reset_n_$half]]
    foreach inst [lrange $output_flops [expr {$half * 5}] [expr {$half * 5 + 4}]] {
        eco_move_pin [$inst getName] RESET_B [eco_out $buffer X]
    }
}

# response holding registers without reset
# Their clears go to new tie cells, one for every seven registers in placement order.
set holding {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_ring_node\.unload_(header|tag|data)\[\d+\]\$} $name]} {
        lappend holding $inst
    }
}
# The last data byte is sent from the FIFO itself, so synthesis keeps 34 of the 42.
if {[llength $holding] != 34} {
    error "eco: [llength $holding] response holding registers found, 34 expected"
}
set holding [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $holding]
set group 0
for {set start 0} {$start < [llength $holding]} {incr start 7} {
    set tie [eco_add sg13g2_tiehi eco_holding_tie_$group [list L_HI holding_tie_$group]]
    foreach inst [lrange $holding $start [expr {$start + 6}]] {
        eco_move_pin [$inst getName] RESET_B [eco_out $tie L_HI]
    }
    incr group
}

# scan enable behind test_mode
# The port moves to a net of its own, and the gate drives the old net with its tree, whose
# cells stay untouched. The old net is dont_touch for the flow's repair: it is rerouted from
# the gate and held again before the database is written.
set scan_port [$block findBTerm scan_en]
set scan_tree [$scan_port getNet]
set held [$scan_tree isDoNotTouch]
$scan_tree setDoNotTouch 0
$scan_tree rename scan_enable
$scan_port disconnect
set port_net [eco_new_net scan_en]
$scan_port connect $port_net
set gate [eco_add sg13g2_and2_2 u_scan_enable_gate.u_cell [list A $port_net X $scan_tree]]
puts "eco: [expr {[llength [$scan_tree getITerms]] - 1}] loads of scan_en now behind [$gate getName]"

# placement
eco_place $eco_added 6.0

# Clock leaves of the ring node's flops, nearest driver first.
proc ring_leaves {flop} {
    lassign [eco_centre $flop] x y
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {u_ring_node.*} [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
        lassign [[[eco_driver $net] getInst] getLocation] dx dy
        dict set leaves [$net getName] [list $net [expr {abs($dx - $x) + abs($dy - $y)}]]
    }
    lmap entry [lsort -real -index 1 [dict values $leaves]] { lindex $entry 0 }
}

# A new leaf of the ring side's tree beside the given one, made once: a cell of the leaf driver's
# kind on the same parent net.
proc added_ring_leaf {beside} {
    global added_leaf
    if {[info exists added_leaf]} {
        return $added_leaf
    }
    set driver [[eco_driver $beside] getInst]
    set master [[$driver getMaster] getName]
    set parent [[$driver findITerm A] getNet]
    if {[eco_loads $parent] + 1 > $::eco_max_fanout} {
        error "eco: [$parent getName] above [$beside getName] has no room for another leaf"
    }
    set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
    set inst [eco_add $master eco_ring_leaf [list A $parent $output ring_leaf]]
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
    set added_leaf [eco_out $inst $output]
    return $added_leaf
}

# inputs taken from existing trees, at leaves with room near each new cell
tap_pin $new_first D $ring_tie
tap_pin $gate B $test_example
tap_pin $bypass S $test_example
tap_pin $bypass A1 $ring_reset
set stitched {}
foreach flop [list $new_first $new_second] {
    tap_pin $flop RESET_B $ring_reset
    tap_pin $flop SCE $scan_enable_example
    # The ring side's tree ends in inverters, so each leaf is a tree of its own to the tap: the
    # leaves of the ring node's flops are tried from the nearest on. Where every one is full,
    # both flops go on a new leaf beside the old synchronizer's, driven from the same parent net.
    set leaf ""
    foreach candidate [ring_leaves $flop] {
        if {![catch {eco_clock_tap $flop $candidate ring_clk 0.25} leaf]} break
        set leaf ""
    }
    if {$leaf eq ""} {
        # The stitch looks for a scan flop on the flop's own leaf, and the new leaf has none, so
        # the flop is stitched from its sibling leaf first.
        [$flop findITerm CLK] connect $ring_clock
        lappend stitched [list [$flop getName] [eco_stitch $flop $scan_masters]]
        [$flop findITerm CLK] disconnect
        set leaf [added_ring_leaf $ring_clock]
        [$flop findITerm CLK] connect $leaf
        eco_touch $leaf
    } else {
        lappend stitched [list [$flop getName] [eco_stitch $flop $scan_masters]]
    }
    puts "eco: [$flop getName] on clock leaf [$leaf getName]"
}

# The top's chain lines give only the chain and its length, and the shared writer keeps the
# first four words of a chain line before it adds the new length, so it is given the released
# list with the lengths taken off.
set released [open $::env(RELEASED_CHAINS) r]
set bare [open $out/released_chains.txt w]
while {[gets $released line] >= 0} {
    regsub {^(chain \d+) \d+$} $line {\1} line
    puts $bare $line
}
close $released
close $bare
eco_write_chains $out/released_chains.txt $out/chains.txt $stitched

eco_place $eco_added 6.0
connect_supplies

# route
set_thread_count $route_threads
regexp {^(\w+)-(\w+)$} $signal_layers - lowest highest
set rerouted [eco_route [list -output_drc $out/drc.rpt -bottom_routing_layer $lowest \
    -top_routing_layer $highest -droute_end_iter 64 -verbose 0]]
for {set round 1} {$round <= 3 && [check_antennas -report_file $out/antenna_$round.rpt] > 0} {incr round} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $out/drc_$round.rpt -bottom_routing_layer $lowest -top_routing_layer $highest \
        -droute_end_iter 64 -verbose 0
}
set_thread_count 4

$scan_tree setDoNotTouch $held

# fill
filler_placement $filler_cells
connect_supplies
check_placement -verbose

# record
set record [open $out/eco_changes.txt w]
foreach inst $eco_added {
    puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
foreach pin $eco_moved_pins {
    puts $record "moved_pin $pin"
}
foreach pair $stitched {
    puts $record "stitched [lindex $pair 0] ahead of [lindex $pair 1]"
}
foreach net $rerouted {
    puts $record "rerouted [$net getName]"
}
close $record

set markers [router_marker_count $out/drc_final.rpt]
set summary [open $out/route_summary.txt w]
puts $summary "router_markers $markers"
puts $summary "wiring_faults [wiring_fault_count]"
puts $summary "antenna_violations [check_antennas]"
puts $summary "cells_added [llength $eco_added]"
puts $summary "pins_moved [llength $eco_moved_pins]"
puts $summary "nets_rerouted [llength $rerouted]"
close $summary

# outputs
save_stage $out $design
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_power.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_modes
read_spef $out/$design.spef
report_corner_timing $out/reports
report_design_area
