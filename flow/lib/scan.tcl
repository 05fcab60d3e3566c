# Scan insertion by database edits: flop swap after the floorplan, stitching after placement

# Replaces every flop whose master is a key of twins by the scan flop named there. The new
# cell keeps the name and the connections; SCD and SCE stay open until stitching.
proc swap_scan_flops {twins} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set flops {}
    foreach inst [$block getInsts] {
        if {[dict exists $twins [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        set master [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
        if {$master eq "NULL"} {
            error "swap_scan_flops: no master [dict get $twins [[$inst getMaster] getName]]"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
    }
    puts "swap_scan_flops: [llength $flops] flops now scan flops"
    return [llength $flops]
}

proc scan_flops {scan_masters} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Orders the flops into chains by place. The flops are cut into bands of equal count from
# south to north, and each band is walked east on its even members and back west on its
# odd ones, so a chain starts and ends by the west edge, where its ports are.
proc order_scan_chains {flops count avoid_last} {
    set placed [lmap inst $flops { list $inst {*}[inst_centre $inst] }]
    set placed [lsort -integer -index 2 [lsort -integer -index 1 $placed]]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {($total * $chain) / $count}]
        set last [expr {($total * ($chain + 1)) / $count - 1}]
        set band [lsort -integer -index 1 [lrange $placed $first $last]]
        set out {}
        set back {}
        set index 0
        foreach entry $band {
            if {$index % 2 == 0} {
                lappend out [lindex $entry 0]
            } else {
                set back [linsert $back 0 [lindex $entry 0]]
            }
            incr index
        }
        set order [concat $out $back]

        # A chain must not end on the first stage of a synchronizer: move such a flop
        # ahead of the nearest ordinary one.
        set end [expr {[llength $order] - 1}]
        if {[matches_any [[lindex $order end] getName] $avoid_last]} {
            for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
                if {![matches_any [[lindex $order $index] getName] $avoid_last]} {
                    set swap [lindex $order $index]
                    lset order $index [lindex $order end]
                    lset order end $swap
                    break
                }
            }
        }
        lappend chains $order
    }
    return $chains
}

proc port_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes the cells that drove a net that no longer has a load, such as the tie or buffer
# that fed a chain output before stitching.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Wires each chain from chain_in[i] through its flops to chain_out[i], with every scan enable
# on the enable port. Returns the chain lengths.
proc stitch_scan_chains {chains enable_port in_bus out_bus} {
    set enable [port_net $enable_port]
    set lengths {}
    set chain 0
    foreach order $chains {
        set previous [port_net "$in_bus\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $enable
            set previous [output_net $inst Q]
        }
        set bterm [[ord::get_db_block] findBTerm "$out_bus\[$chain\]"]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $previous
        if {$old ne "NULL"} {
            remove_dead_drivers $old
        }
        lappend lengths [llength $order]
        incr chain
    }
    return $lengths
}

proc write_scan_chains {file chains in_bus out_bus} {
    set out [open $file w]
    set chain 0
    foreach order $chains {
        puts $out "chain $chain $in_bus\[$chain\] $out_bus\[$chain\] [llength $order]"
        foreach inst $order {
            puts $out "  [$inst getName]"
        }
        incr chain
    }
    close $out
}
