# Spare cells of release 2.1
#
# Each group stands beside the logic whose fixes it serves, so that a later change can be
# made in metal and vias alone. Inputs are tied through tie cells of their own and outputs
# are left open. Gates are dont_touch. Flops keep their clock pins on the group's clock net
# before the tree is built, and stay free, since the tree builder stops on a dont_touch sink.

# kinds of every group: name, cell, count
set spare_kinds {
    inverter   sg13g2_inv_2     2
    buffer     sg13g2_buf_2     1
    nand       sg13g2_nand2_1   2
    nor        sg13g2_nor2_1    2
    and_or     sg13g2_a21o_1    1
    or_and     sg13g2_o21ai_1   1
    mux        sg13g2_mux2_1    1
    xor        sg13g2_xor2_1    1
    scan_flop  sg13g2_sdfrbpq_1 1
}

# The rate mux group also holds a latch transparent while its clock is low and a clock gate.
# Once the tree is built, both go back on the pll_clk port's own net, ahead of the tree, so
# they lead the pll_clk leg gate's clock pin by the tree's root and leaf inverters.
set spare_clock_kinds {
    latch      sg13g2_dllrq_1   1
    clock_gate sg13g2_lgcp_1    1
}

# Pins held at 1. Every other input but the clock is held at 0.
set spare_high_pins {RESET_B}
set spare_clock_pins {CLK GATE_N}

# groups by level: name, logic served (instance patterns), bound on the reach in um, clock
# The clock is "flop", the clock net of the served flop nearest the group's centre (of any
# flop where the logic has none), or "port NAME".
set spare_groups(l2_bank) {
    readout     {u_readout.*}                                              100 flop
    fail_log    {u_fail_log.* u_misr.* d_fail* fail_flag*}                 100 flop
    ecc         {u_corrected_counter.* u_uncorrectable_counter.* error_* d_corrected* d_uncorrectable*} 100 flop
    stage_d     {stage_d_data* rsp_*}                                      100 flop
}
set spare_groups(l2_data_tile) {
    rate_mux    {u_rate_mux.* u_clock_control.*}                           60  {port pll_clk}
    ring_node   {u_ring_node.* u_registers.*}                              250 flop
    march       {u_march_sequencer.*}                                      250 flop
    scan_codec  {u_scan_codec.*}                                           500 flop
}

# The codec's 13 cells stand by the partitions' chain pins and the scan ports, up to 3.2 mm
# apart, and repair moves the centre of so few cells by some 300 um after the group is placed,
# so its reach is held to 500 um.

# The partition's stage-D and response paths keep about 0.1 ns at 8.0 ns. Their group
# stands this far south of their centre, below the response registers, so that its cells
# take none of the sites between the stage-C registers, the stage-D registers and the
# response registers.
set spare_offsets(l2_bank,stage_d) {0 -60}

proc spare_name {group kind index} {
    return "spare_${group}_${kind}_${index}"
}

# Instances that match any of the patterns
proc spare_served {block patterns} {
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc spare_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Clock net of the served flop nearest the centre
proc spare_flop_clock {insts centre} {
    lassign $centre cx cy
    set best ""
    set best_distance 1e30
    foreach inst $insts {
        if {[string match spare_* [$inst getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
            set best [$clock getNet]
            set best_distance $distance
        }
    }
    return $best
}

proc spare_tie {block master_name name x y net_name} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block $net_name]
    foreach mterm [[$tie getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            [$tie findITerm [$mterm getName]] connect $net
        }
    }
    return $net
}

# One spare with its tie cells. Returns the instance.
proc spare_add {block group kind master_name index x y clock_net} {
    global spare_high_pins spare_clock_pins
    set name [spare_name $group $kind $index]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    if {$inst eq "NULL"} {
        error "spares: $name could not be created from $master_name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set low ""
    set high ""
    foreach mterm [[$inst getMaster] getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        set iterm [$inst findITerm $pin]
        if {$pin in $spare_clock_pins} {
            if {$clock_net ne ""} {
                $iterm connect $clock_net
            }
        } elseif {$pin in $spare_high_pins} {
            if {$high eq ""} {
                set high [spare_tie $block sg13g2_tiehi ${name}_tie_high $x $y ${name}_high]
            }
            $iterm connect $high
        } else {
            if {$low eq ""} {
                set low [spare_tie $block sg13g2_tielo ${name}_tie_low $x $y ${name}_low]
            }
            $iterm connect $low
        }
    }
    return $inst
}

# Creates the groups of this level after global placement. Each cell is put on a small grid
# around the group's centre, and detailed placement then finds it a site nearby.
proc place_spare_groups {design {region_group ""}} {
    global spare_groups spare_kinds spare_clock_kinds spare_offsets
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set gates {}
    set total 0
    foreach {group patterns bound clock} $spare_groups($design) {
        set served [spare_served $block $patterns]
        if {[llength $served] == 0} {
            error "spares: group $group serves nothing ($patterns)"
        }
        set centre [spare_centre $served]
        if {[info exists spare_offsets($design,$group)]} {
            lassign $spare_offsets($design,$group) dx dy
            set centre [list [expr {[lindex $centre 0] + $dx * $units}] [expr {[lindex $centre 1] + $dy * $units}]]
        }
        set kinds $spare_kinds
        set clock_net ""
        if {[lindex $clock 0] eq "port"} {
            set clock_net [[$block findBTerm [lindex $clock 1]] getNet]
            lappend kinds {*}$spare_clock_kinds
        } else {
            set clock_net [spare_flop_clock $served $centre]
            # Logic without flops of its own, such as the scan codec, takes the nearest flop's.
            if {$clock_net eq ""} {
                set clock_net [spare_flop_clock [$block getInsts] $centre]
            }
            if {$clock_net eq ""} {
                error "spares: no clocked flop for group $group"
            }
        }
        lassign $centre cx cy
        set slot 0
        set cells 0
        foreach {kind master_name count} $kinds {
            for {set index 0} {$index < $count} {incr index} {
                set x [expr {round($cx + (($slot % 4) - 1.5) * 8.0 * $units)}]
                set y [expr {round($cy + (($slot / 4) - 1.5) * 7.56 * $units)}]
                set inst [spare_add $block $group $kind $master_name $index $x $y $clock_net]
                if {$kind ni {scan_flop latch clock_gate}} {
                    lappend gates [$inst getName]
                }
                foreach tie [list [$block findInst [$inst getName]_tie_low] [$block findInst [$inst getName]_tie_high]] {
                    if {$tie ne "NULL"} {
                        lappend gates [$tie getName]
                    }
                }
                if {$region_group ne "" && $group eq "rate_mux"} {
                    foreach member [list $inst [$block findInst [$inst getName]_tie_low] [$block findInst [$inst getName]_tie_high]] {
                        if {$member ne "NULL"} {
                            $region_group addInst $member
                        }
                    }
                }
                incr slot
                incr cells
            }
        }
        incr total $cells
        puts [format "spares: group %s, %d cells at (%.1f, %.1f) um, served by %d instances, clock %s" \
            $group $cells [expr {$cx / $units}] [expr {$cy / $units}] [llength $served] [$clock_net getName]]
    }
    set_dont_touch [get_cells $gates]
    puts "spares: $total cells in [expr {[llength $spare_groups($design)] / 4}] groups"
}

# Clock pins of the spare latches and clock gates of the groups on a port's clock
proc spare_clock_cell_pins {design} {
    global spare_groups spare_clock_kinds
    set block [ord::get_db_block]
    set pins {}
    foreach {group patterns bound clock} $spare_groups($design) {
        if {[lindex $clock 0] ne "port"} continue
        foreach {kind master_name count} $spare_clock_kinds {
            for {set index 0} {$index < $count} {incr index} {
                set inst [$block findInst [spare_name $group $kind $index]]
                if {$inst eq "NULL"} {
                    error "spares: [spare_name $group $kind $index] is missing"
                }
                foreach pin {CLK GATE_N} {
                    set iterm [$inst findITerm $pin]
                    if {$iterm ne "NULL"} {
                        lappend pins [list [lindex $clock 1] $iterm]
                    }
                }
            }
        }
    }
    return $pins
}

# The rate mux group's latch and clock gate leave pll_clk while its tree is built. As two more
# sinks they gave the tree a third level, 0.13 ns later at the leg gate than on 2.0.
proc disconnect_spare_clock_cells {design} {
    foreach pair [spare_clock_cell_pins $design] {
        [lindex $pair 1] disconnect
    }
}

# The rate mux group's latch and clock gate go back on the pll_clk port's net once the tree
# is built. On the tree's leaves they would sit beside the leg gate with no lead on its clock.
proc connect_spare_clock_cells {design} {
    set block [ord::get_db_block]
    set connected 0
    foreach pair [spare_clock_cell_pins $design] {
        lassign $pair port iterm
        $iterm connect [[$block findBTerm $port] getNet]
        incr connected
    }
    puts "spares: $connected clock pins on the port nets"
}
