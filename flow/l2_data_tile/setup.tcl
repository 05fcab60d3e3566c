# l2_data_tile session: shared procedures, settings and views

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/l2_data_tile/config.tcl
set_thread_count 4
set out $::env(STAGE_DIR)
file mkdir $out

# views
# A stage that starts from a database takes the LEF views from it. A stage that repairs at
# both corners sets session_corners first, and reads each corner's partition view with its
# cells.
if {[info exists session_corners]} {
    read_corner_libraries {} $session_corners
    foreach corner $session_corners {
        read_liberty -corner $corner [bank_view $corner]
    }
    read_db $::env(PREVIOUS)
} elseif {[info exists ::env(PREVIOUS)]} {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_db $::env(PREVIOUS)
    read_liberty $bank_lib
} else {
    read_libraries {}
    read_lef $bank_lef
    read_liberty $bank_lib
}

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    global units
    expr {$value / double($units)}
}

# The partitions in instance-name order, so that bank N is the Nth.
proc bank_instances {} {
    global block bank_master
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $bank_master} {
            lappend names [$inst getName]
        }
    }
    lmap name [lsort -dictionary $names] { $block findInst $name }
}

# The port buffer of each bank port, its net to the port and its net to the partition pin, or
# the port net alone where no buffer stands between. With "cells", the buffers alone.
proc bank_port_paths {{kind all}} {
    global block port_buffer_patterns
    set nets {}
    set cells {}
    foreach bank [bank_instances] {
        foreach iterm [$bank getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getBTerms]]} {
                lappend nets [get_nets [$net getName]]
                continue
            }
            foreach other [$net getITerms] {
                set buffer [$other getInst]
                set master [[$buffer getMaster] getName]
                set known 0
                foreach pattern $port_buffer_patterns {
                    set known [expr {$known || [string match $pattern $master]}]
                }
                if {!$known} continue
                foreach pin [$buffer getITerms] {
                    set outer [$pin getNet]
                    if {$outer ne "NULL" && $outer ne $net && [$outer getSigType] eq "SIGNAL"
                        && [llength [$outer getBTerms]]} {
                        lappend nets [get_nets [$net getName]] [get_nets [$outer getName]]
                        lappend cells [get_cells [$buffer getName]]
                        break
                    }
                }
            }
        }
    }
    if {$kind eq "cells"} {
        return $cells
    }
    return [concat $nets $cells]
}

# Every mode's constraints on the built tree, each mode timed at the session's corners, so that
# repair also sees the paths that only safe and shift time. The first mode takes over the
# corners' own scenes, and the others get scenes named MODE_CORNER. A mode's scenes must stand
# before its constraints are read, or at_mean_arrival finds no registers of its clocks and
# leaves the port delays without a reference pin.
proc read_modes {} {
    global modes session_corners corner_suffix platform
    set directory [file dirname $::env(SDC)]
    set ::clock_tree_built 1
    foreach mode $modes {
        if {$mode ne [lindex $modes 0]} {
            set_mode $mode
            foreach corner $session_corners {
                lassign [dict get $corner_suffix $corner] cell_suffix
                define_scene ${mode}_$corner -mode $mode \
                    -liberty [list $platform/lib/sg13g2_stdcell$cell_suffix [bank_view $corner]]
            }
        }
        read_sdc -mode $mode $directory/$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $modes 0]
    bound_partition_resets
}

# The reset inputs' bound of 8 ns also covers the partitions' own reset trees. Their timing
# views count the partition's clock latency into the setup at rst_n, which the bound ignores,
# so repair holds the top's share to the partition pins to a tighter bound of its own. Flat
# timing of the tile reads the whole path against the constraints' 8 ns.
proc bound_partition_resets {} {
    global modes reset_pin_bound bank_master bank_reset_pin
    set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $bank_master" *] \
        -filter "lib_pin_name == $bank_reset_pin"]
    if {[llength $pins] == 0} {
        error "no $bank_reset_pin pins of $bank_master found"
    }
    foreach mode $modes {
        set_mode $mode
        set_max_delay $reset_pin_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] -to $pins
    }
    set_mode [lindex $modes 0]
}

# Supply pins of every cell, those added by this stage included, on VDD and VSS. The rules
# are not kept in the database, so each stage states them again.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}
