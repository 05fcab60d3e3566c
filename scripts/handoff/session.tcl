# Hand-off session: one level at one corner, from its final database or its netlist

source $::env(FLOW_DIR)/lib/common.tcl
source [file join [file dirname [info script]] slack.tcl]
set level $::env(LEVEL)
set corner $::env(CORNER)
source $::env(FLOW_DIR)/$level/config.tcl
set_thread_count 4

# views
# The tile reads the partition's abstract and timing view of the same corner in place of its
# layout.
if {$level eq "l2_data_tile"} {
    read_corner_libraries {} [list $corner]
    read_liberty -corner $corner [bank_view $corner]
} else {
    read_corner_libraries $macro_masters [list $corner]
}
if {[info exists ::env(READ_NETLIST)]} {
    if {$level eq "l2_data_tile"} {
        read_lef $bank_lef
    }
    read_verilog $::env(READ_NETLIST)
    link_design $level
} else {
    read_db $::env(DB)
}

# The extraction is read ahead of the constraints, so that the port budgets count from a mean
# clock arrival with the wires in it, and again after them, since a load that the constraints
# set after the extraction is timed wrongly until it is read again.
proc read_constraints {sdc spef} {
    set ::clock_tree_built 1
    read_spef $spef
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_wire_values
    read_spef $spef
}
