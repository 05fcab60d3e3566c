# l2_data_tile ECO: the bank-window decode lists offset 0x03, on the released routed database
# with the changed partition's views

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

# window decode
# The request's word address is {control[1:0], address_low[7:0]}, whose bits 9 to 7 pick a
# bank window (2 to 5) and bits 6 to 0 the offset. The decode of a listed window offset is
# found as the net that computes it from these ten register outputs, in either polarity.
set inputs {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend inputs [eco_pin_net [[eco_find_inst "u_registers.address_low\\\[$bit\\\]\$*"] getName] Q]
}
foreach bit {0 1} {
    lappend inputs [eco_pin_net [[eco_find_inst "u_registers.control\\\[$bit\\\]\$*"] getName] Q]
}

# Six fail-log entries are listed, each at 0x10 + 16e to 0x19 + 16e.
proc window_table {offsets} {
    set table 0
    for {set value 0} {$value < 1024} {incr value} {
        set bank_field [expr {$value >> 7}]
        set offset [expr {$value & 0x7f}]
        set listed [expr {$offset in $offsets || ($offset >= 16 && $offset < 112 && ($offset & 15) <= 9)}]
        if {$bank_field >= 2 && $bank_field <= 5 && $listed} {
            set table [expr {$table | (1 << $value)}]
        }
    }
    return $table
}
set released_offsets {0 1 2 4 5}
set found [eco_find_function $inputs [window_table $released_offsets]]
if {[llength $found] != 1} {
    error "eco: [llength $found] nets decode a listed window offset, one expected: $found"
}
lassign [lindex $found 0] decode_name polarity
set decode [[ord::get_db_block] findNet $decode_name]
puts "eco: window decode on net $decode_name, [expr {$polarity ? "true" : "complement"}]"

# offset 0x03 in a window
set address [lrange $inputs 0 7]
set window [eco_out [eco_add sg13g2_xor2_1 eco_window_bank \
    [list A [lindex $inputs 9] B [lindex $inputs 8] X window_bank]] X]
set upper_clear [eco_out [eco_add sg13g2_nor4_1 eco_window_upper_clear \
    [list A [lindex $address 6] B [lindex $address 5] C [lindex $address 4] D [lindex $address 3] \
    Y window_upper_clear]] Y]
set bit2_clear [eco_out [eco_add sg13g2_nor2b_1 eco_window_bit2_clear \
    [list A [lindex $address 2] B_N $upper_clear Y window_bit2_clear]] Y]
set offset_3 [eco_out [eco_add sg13g2_and4_1 eco_window_offset_3 \
    [list A $bit2_clear B [lindex $address 1] C [lindex $address 0] D $window X window_offset_3]] X]

# The decode's loads move to the new net.
set loads {}
foreach iterm [$decode getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}
if {$polarity} {
    set listed [eco_add sg13g2_or2_1 eco_window_listed [list A $decode B $offset_3 X window_listed]]
} else {
    set listed [eco_add sg13g2_nor2b_1 eco_window_listed [list A $offset_3 B_N $decode Y window_listed]]
}
set listed_net [[ord::get_db_block] findNet window_listed]
foreach load $loads {
    eco_move_pin {*}$load $listed_net
}

# The new net must now compute the decode with offset 0x03 listed, in the decode's polarity.
set check [eco_find_function $inputs [window_table [concat $released_offsets 3]]]
if {[list window_listed $polarity] ni $check} {
    error "eco: the changed decode does not list offset 0x03"
}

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
puts $record "decode $decode_name [expr {$polarity ? "true" : "complement"}]"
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
