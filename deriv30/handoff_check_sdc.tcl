# Worst setup and hold slack of one level of the derivative's hand-off set in one mode at one
# corner, timed on the set's netlist. With REFERENCE the figures must match it within 1 ps.

source $::env(FLOW_DIR)/lib/common.tcl
source scripts/handoff/slack.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
source $::env(FLOW_DIR)/$level/config.tcl
set_thread_count 4

# views and netlist
# The netlist names its module apart from the flow key, so it is linked by the configuration's
# design name.
if {$level eq "l2_data_tile"} {
    read_corner_libraries {} [list $corner]
    read_liberty -corner $corner [bank_view $corner]
    read_lef $bank_lef
} else {
    read_corner_libraries $macro_masters [list $corner]
}
read_verilog $::env(NETLIST)
link_design $design

# The extraction is read before and again after the constraints, as in the flow's sessions, so
# that the port budgets count from clock arrivals with the wires in them and the loads that the
# constraints set are timed.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
read_spef $::env(SPEF)

set figures [dict create setup [worst_slack max] hold [worst_slack min]]

# bank ports of the tile, which the model check compares with
if {$level eq "l2_data_tile"} {
    set inputs [get_ports -filter "direction == input" bank*]
    set outputs [get_ports -filter "direction == output" bank*]
    dict set figures input_setup [worst_slack max -from $inputs]
    dict set figures input_hold [worst_slack min -from $inputs]
    dict set figures output_setup [worst_slack max -to $outputs]
    dict set figures output_hold [worst_slack min -to $outputs]
}

set channel [open $::env(OUT) w]
dict for {name value} $figures {
    puts $channel "$name $value"
}
close $channel

if {![info exists ::env(REFERENCE)]} {
    puts "$design $::env(MODE) $corner: setup [dict get $figures setup] ns, hold [dict get $figures hold] ns"
    exit
}
set channel [open $::env(REFERENCE) r]
set reference [dict create {*}[read $channel]]
close $channel
set failed 0
foreach name {setup hold} {
    set written [dict get $figures $name]
    set source [dict get $reference $name]
    if {$written eq "none" || $source eq "none" || abs($written - $source) > 0.001} {
        set verdict FAIL
        set failed 1
    } else {
        set verdict pass
    }
    puts [format "%-4s %s %s %s %s: written %s ns, source %s ns" $verdict $design $::env(MODE) $corner $name $written $source]
}
if {$failed} {
    exit 1
}
