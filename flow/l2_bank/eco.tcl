# l2_bank ECO: ERROR_ROW at window offset 0x03, on the released routed database

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/config.tcl
set_thread_count 4
set out $::env(STAGE_DIR)
file mkdir $out

read_corner_libraries $macro_masters $corners
read_db $::env(PREVIOUS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# sign-off's extraction
set extraction_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $extraction_names $corner].spef
}
report_corner_timing $out/reports/before
eco_begin

# existing logic
# The stage-D row and ECC flags, the counters' clear pulses, the readout's registered address
# and its output registers are found by their register and port names.
set d_row [lmap bit {0 1 2 3 4 5 6 7 8} { eco_pin_net [[eco_find_inst "d_row\\\[$bit\\\]\$*"] getName] Q }]
set d_corrected [lmap bit {0 1 2 3} { eco_pin_net [[eco_find_inst "d_corrected\\\[$bit\\\]\$*"] getName] Q }]
set d_uncorrectable [lmap bit {0 1 2 3} { eco_pin_net [[eco_find_inst "d_uncorrectable\\\[$bit\\\]\$*"] getName] Q }]
set address [lmap bit {0 1 2 3 4 5 6 7} { eco_pin_net [[eco_find_inst "u_readout.address\\\[$bit\\\]\$*"] getName] Q }]
set readout [lmap bit {0 1 2 3 4 5 6 7 8} { [eco_find_inst "u_readout.cfg_rdata\\\[$bit\\\]\$*"] getName }]

# The new registers share the stage-D flags' clock, reset and scan enable trees.
set example [[eco_find_inst "d_corrected\\\[0\\\]\$*"] getName]
set clock_example [eco_pin_net $example CLK]
set reset_example [eco_pin_net $example RESET_B]
set enable_example [eco_pin_net $example SCE]
lassign [eco_centre [eco_inst $example]] example_x example_y

# The clear pulses come in through the port buffers, whose nets may be full.
set clear_corrected [eco_tree_tap [eco_port_input "cfg_clear\[0\]"] $example_x $example_y]
set clear_uncorrectable [eco_tree_tap [eco_port_input "cfg_clear\[1\]"] $example_x $example_y]

# events
set any_corrected [eco_out [eco_add sg13g2_or4_1 eco_error_any_corrected \
    [list A [lindex $d_corrected 0] B [lindex $d_corrected 1] C [lindex $d_corrected 2] D [lindex $d_corrected 3] \
    X error_any_corrected]] X]
set any_uncorrectable [eco_out [eco_add sg13g2_or4_1 eco_error_any_uncorrectable \
    [list A [lindex $d_uncorrectable 0] B [lindex $d_uncorrectable 1] C [lindex $d_uncorrectable 2] \
    D [lindex $d_uncorrectable 3] X error_any_uncorrectable]] X]
set corrected_event [eco_out [eco_add sg13g2_nor2b_1 eco_error_corrected_event \
    [list A $any_uncorrectable B_N $any_corrected Y error_corrected_event]] Y]

# The row's load enable drives nine multiplexers, so it is built twice to keep within the
# fanout limit.
set row_load {}
foreach half {0 1} {
    lappend row_load [eco_out [eco_add sg13g2_or2_1 eco_error_row_load_$half \
        [list A $any_corrected B $any_uncorrectable X error_row_load_$half]] X]
}

# registers
# Names as synthesis gives them, so that the equivalence check pairs them with the reference.
# Their clock, reset and scan enable are joined once they are placed.
proc new_register {name output data} {
    eco_add sg13g2_sdfrbpq_1 $name [list D $data Q $output]
}

set row_registers {}
for {set bit 0} {$bit < 9} {incr bit} {
    set select [lindex $row_load [expr {$bit < 5 ? 0 : 1}]]
    set next [eco_new_net error_row_next_$bit]
    set register [new_register "error_row\[$bit\]\$_DFFE_PP0P_" "error_row\[$bit\]" $next]
    eco_add sg13g2_mux2_1 eco_error_row_mux_$bit \
        [list A0 [eco_out $register Q] A1 [lindex $d_row $bit] S $select X $next]
    lappend row_registers $register
}

proc new_flag {name event clear} {
    set next [eco_new_net ${name}_next]
    set register [new_register "$name\$_DFF_PP0_" $name $next]
    set kept [eco_out [eco_add sg13g2_nor2b_1 eco_${name}_kept \
        [list A $clear B_N [eco_out $register Q] Y ${name}_kept]] Y]
    eco_add sg13g2_or2_1 eco_${name}_set [list A $event B $kept X $next]
    return $register
}
set corrected_flag [new_flag error_corrected $corrected_event $clear_corrected]
set uncorrectable_flag [new_flag error_uncorrectable $any_uncorrectable $clear_uncorrectable]

# readout
# Offset 0x03 reads 0 through the old decode, since it falls to the log word of no entry, so
# the new fields are ORed in ahead of the output registers: the row in the low half, the
# flags in bits 0 and 1 of the high half.
set upper_clear [eco_out [eco_add sg13g2_nor4_1 eco_offset_upper_clear \
    [list A [lindex $address 7] B [lindex $address 6] C [lindex $address 5] D [lindex $address 4] \
    Y offset_upper_clear]] Y]
set bit3_clear [eco_out [eco_add sg13g2_nor2b_1 eco_offset_bit3_clear \
    [list A [lindex $address 3] B_N $upper_clear Y offset_bit3_clear]] Y]
set offset_3 [eco_out [eco_add sg13g2_and3_1 eco_offset_3 \
    [list A $bit3_clear B [lindex $address 2] C [lindex $address 1] X offset_3]] X]
set high_half [eco_out [eco_add sg13g2_and2_1 eco_offset_3_high \
    [list A $offset_3 B [lindex $address 0] X offset_3_high]] X]
set low_half {}
foreach half {0 1} {
    lappend low_half [eco_out [eco_add sg13g2_nor2b_1 eco_offset_3_low_$half \
        [list A [lindex $address 0] B_N $offset_3 Y offset_3_low_$half]] Y]
}

set flags [list [eco_out $corrected_flag Q] [eco_out $uncorrectable_flag Q]]
for {set bit 0} {$bit < 9} {incr bit} {
    set register [lindex $readout $bit]
    set data [eco_pin_net $register D]
    if {$bit < 2} {
        set data [eco_out [eco_add sg13g2_a21o_1 eco_readout_flag_$bit \
            [list A1 $high_half A2 [lindex $flags $bit] B1 $data X readout_flag_$bit]] X]
    }
    set next [eco_new_net readout_row_$bit]
    eco_add sg13g2_a21o_1 eco_readout_row_$bit [list A1 [lindex $low_half [expr {$bit < 5 ? 0 : 1}]] \
        A2 [eco_out [lindex $row_registers $bit] Q] B1 $data X $next]
    eco_move_pin $register D $next
}

# placement
# Each new cell clears the fill within 6 um of its first place, and legalizes into that room.
eco_place $eco_added 6.0

# clock, reset and scan enable
# Each new register takes a leaf of the stage-D flags' trees near where it stands. Its clock
# comes from one of the four nearest leaves with room that the clock reaches within 30 ps of
# the leaves' median, the one that brings its clock pin nearest to their registers' median. A tree whose leaves are full there gets a
# buffer of its own, placed in turn.
set registers [concat $row_registers [list $corrected_flag $uncorrectable_flag]]
set clock_name [get_full_name [lindex [all_clocks] 0]]
set before [llength $eco_added]
foreach register $registers {
    lassign [eco_centre $register] x y
    eco_clock_tap $register $clock_example $clock_name 0.03
    foreach {pin tree_example} [list RESET_B $reset_example SCE $enable_example] {
        set net [eco_tree_tap $tree_example $x $y]
        [$register findITerm $pin] connect $net
        eco_touch $net
    }
}
set tree_buffers [lrange $eco_added $before end]
if {[llength $tree_buffers]} {
    eco_place $tree_buffers 6.0
}

# scan
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set stitched {}
foreach register $registers {
    lappend stitched [list [$register getName] [eco_stitch $register $scan_masters]]
}
eco_write_chains $::env(ECO_CHAINS) $out/chains.txt $stitched
global_connect

# route
regexp {^(\w+)-(\w+)$} $signal_layers - lowest highest
set rerouted [eco_route [list -output_drc $out/drc.rpt -bottom_routing_layer $lowest \
    -top_routing_layer $highest -droute_end_iter 64 -verbose 0]]
for {set round 1} {$round <= 3 && [check_antennas -report_file $out/antenna_$round.rpt] > 0} {incr round} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $out/drc_$round.rpt -bottom_routing_layer $lowest -top_routing_layer $highest \
        -droute_end_iter 64 -verbose 0
}

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# record
# The change's own lists, which the sign-off configuration's frozen exceptions are held to.
set record [open $out/eco_changes.txt w]
foreach inst $eco_added {
    puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
foreach pair $stitched {
    puts $record "stitched [lindex $pair 0] ahead of [lindex $pair 1]"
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
read_spef $out/$design.spef
report_corner_timing $out/reports
report_design_area
