# l2_data_tile ECO of release 1.2: a stop of pll_clk sets the pll_clk leg's synchronizer of
# "the ref_clk leg is off", on the routed database of release 1.1 with the same partition views
#
# The reference synthesis keeps the synchronizer's two flops as clear-type flops that store the
# complement: the first takes ref_enable, the second the first's output, and both clear on the
# stop flag's net. The layout's flops stay where they stand, with their clock pins untouched:
# their clear moves from the tie to the stop flag's net, the first flop's D moves from the
# inverter's output to its input (ref_enable), and the second flop's output reaches its loads
# through one new inverter, since no inverter in the rate mux is free to take that up.

set session_corners {slow fast}
source $::env(FLOW_DIR)/l2_data_tile/setup.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
net_routing_layers $trunk_layers [trunk_nets]

# sign-off's extraction
set extraction_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach corner $session_corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $extraction_names $corner].spef
}
report_corner_timing $out/reports/before
eco_begin

# the cells, by query
set first [eco_find_inst {u_rate_mux.u_ref_off_pll_sync.first$*}]
set second [eco_find_inst {u_rate_mux.u_ref_off_pll_sync.q$*}]
set free [eco_find_inst {u_rate_mux.pll_free$*}]
set enable [eco_find_inst {u_rate_mux.pll_enable$*}]
set ref_enable [eco_find_inst {u_rate_mux.ref_enable$*}]
foreach inst [list $first $second] {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} {
        error "eco: [$inst getName] is a [[$inst getMaster] getName], a clear-type flop expected"
    }
}

# The stop flag's net clears pll_free and pll_enable, and is driven by a NOR of the detector's
# last stages.
set stop_net [eco_pin_net [$free getName] RESET_B]
if {[eco_pin_net [$enable getName] RESET_B] ne $stop_net} {
    error "eco: pll_free and pll_enable are cleared by different nets"
}
set stop_driver [[eco_driver $stop_net] getInst]
set flag_nets {}
foreach flag {high_seen low_seen} {
    lappend flag_nets [[eco_pin_net [[eco_find_inst "u_rate_mux.${flag}\\\[3\\\]\$*"] getName] Q] getName]
}
set driver_inputs {}
foreach iterm [$stop_driver getITerms] {
    if {[$iterm isInputSignal]} {
        lappend driver_inputs [[$iterm getNet] getName]
    }
}
if {![string match sg13g2_nor2_* [[$stop_driver getMaster] getName]] || [lsort $driver_inputs] ne [lsort $flag_nets]} {
    error "eco: [$stop_net getName] is not the NOR of the stop flags ($driver_inputs)"
}
puts "eco: stop flag net [$stop_net getName], driven by [$stop_driver getName]"

# The synchronizer's clear is tied off today.
set tie_net [eco_pin_net [$first getName] RESET_B]
if {[eco_pin_net [$second getName] RESET_B] ne $tie_net || $tie_net eq $stop_net} {
    error "eco: the synchronizer's clears are not on one tie net"
}

# The first flop's D is the complement of ref_enable through an inverter whose input is
# ref_enable's own net.
set ref_enable_net [eco_pin_net [$ref_enable getName] Q]
set d_net [eco_pin_net [$first getName] D]
set inverter [[eco_driver $d_net] getInst]
if {![string match sg13g2_inv_* [[$inverter getMaster] getName]] \
        || [eco_pin_net [$inverter getName] A] ne $ref_enable_net} {
    error "eco: the first flop's D is not ref_enable through an inverter"
}
puts "eco: first flop's D [$d_net getName] from inverter [$inverter getName] of [$ref_enable_net getName]"
set q_net [eco_pin_net [$second getName] Q]
set q_loads [eco_loads $q_net]

# the change
foreach inst [list $first $second] {
    eco_move_pin [$inst getName] RESET_B $stop_net
}
eco_move_pin [$first getName] D $ref_enable_net
set complement [eco_new_net u_rate_mux.u_ref_off_pll_sync.q_n]
eco_move_pin [$second getName] Q $complement
set output_inverter [eco_add sg13g2_inv_1 eco_ref_off_pll_sync_q [list A $complement Y $q_net]]
puts "eco: [$q_net getName] ($q_loads loads) now driven by [$output_inverter getName]"

# placement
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

# fill
filler_placement $filler_cells
connect_supplies
check_placement -verbose

# record
set record [open $out/eco_changes.txt w]
puts $record "stop_net [$stop_net getName] [$stop_driver getName]"
puts $record "tie_net [$tie_net getName]"
puts $record "d_inverter [$inverter getName]"
foreach inst $eco_added {
    puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
foreach pin $eco_moved_pins {
    puts $record "moved_pin $pin"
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
