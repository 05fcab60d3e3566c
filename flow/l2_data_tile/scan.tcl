# Top scan chains: flop swap and stitching between the codec's head and tail buffers

# The flops that a clock driver's output net reaches directly, before any tree is built.
proc flops_on_clock {driver pin flops} {
    set block [ord::get_db_block]
    set net [[[$block findInst $driver] findITerm $pin] getNet]
    set found {}
    foreach inst $flops {
        if {[[$inst findITerm CLK] getNet] eq $net} {
            lappend found $inst
        }
    }
    return $found
}

# Swaps every flop of a twin master for its scan twin, as swap_scan_flops does, but leaves
# out the flops whose names match one of the kept patterns.
proc swap_top_scan_flops {twins kept} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set flops {}
    foreach inst [$block getInsts] {
        if {[dict exists $twins [[$inst getMaster] getName]] && ![matches_any [$inst getName] $kept]} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        set master [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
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
    puts "swap_top_scan_flops: [llength $flops] flops now scan flops"
    return [llength $flops]
}

# Wires chain from the output of its head buffer through its flops into the input of its tail
# buffer, whose constant driver then goes. Every scan enable goes to the enable port.
proc stitch_top_chain {order head tail enable_port} {
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set previous [output_net [$block findInst $head] X]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable
        set previous [output_net $inst Q]
    }
    set input [[$block findInst $tail] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    if {$old ne "NULL"} {
        remove_dead_drivers $old
    }
    return [llength $order]
}
