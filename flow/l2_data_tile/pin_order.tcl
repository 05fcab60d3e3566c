# Tile pin order: bank ports facing their partition pins, and the written order of every port

# Finds the partition pin that a tile port faces: the one on its net, or else the one of the
# same name without the bank prefix.
proc facing_iterm {inst index port} {
    global block
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getName] eq [$inst getName]} {
                return $iterm
            }
        }
    }
    set pin [string range $port [string length "bank${index}_"] end]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "pin_order: $port reaches no pin of [$inst getName]"
    }
    return $iterm
}

# Places each bank port on its notch edge opposite its partition pin, and l2_clk at the notch
# corner. Banks standing upright face the vertical notch edge with their east edge, and turned
# banks face the horizontal one with their north edge.
proc place_notch_pins {quarter} {
    global block pin_size pin_least_pitch vertical_edge_layer horizontal_edge_layer port_channel
    set half [expr {$pin_size / 2.0}]
    set vertical {}
    set horizontal {}
    foreach inst [bank_instances] index {0 1 2 3} {
        set turned [expr {[$inst getOrient] eq "MXR90"}]
        set edge [expr {$turned ? [microns [[$inst getBBox] yMax]] : [microns [[$inst getBBox] xMax]]}]
        if {$quarter - $edge > $port_channel} {
            error [format "pin_order: %s port edge lies %.2f um from the notch" [$inst getName] [expr {$quarter - $edge}]]
        }
        foreach port [lsort -dictionary [lmap p [get_ports bank${index}_*] { get_full_name $p }]] {
            set box [[facing_iterm $inst $index $port] getBBox]
            set reach [microns [expr {$turned ? [$box yMax] : [$box xMax]}]]
            if {abs($reach - $edge) > 0.01} {
                error "pin_order: partition pin of $port is not on the port edge of [$inst getName]"
            }
            if {$turned} {
                lappend horizontal [list $port [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
            } else {
                lappend vertical [list $port [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
    }

    # The forwarded clock takes the first place on the vertical notch edge.
    lappend vertical [list l2_clk [expr {$quarter + $pin_least_pitch}]]

    foreach {edge_pins layer} [list $vertical $vertical_edge_layer $horizontal $horizontal_edge_layer] {
        set sorted [lsort -real -index 1 $edge_pins]
        set last ""
        foreach pin $sorted {
            lassign $pin port along
            if {$last ne "" && $along - $last < $pin_least_pitch - 0.001} {
                error [format "pin_order: %s stands %.3f um from its neighbour, under %.3f" $port [expr {$along - $last}] $pin_least_pitch]
            }
            set last $along
            if {$layer eq $vertical_edge_layer} {
                set location [list [expr {$quarter - $half}] $along]
            } else {
                set location [list $along [expr {$quarter - $half}]]
            }
            place_pin -pin_name $port -layer $layer -location $location -pin_size [list $pin_size $pin_size]
        }
    }
}

# Writes every port with its edge, layer and centre, in order along each edge: the west edge
# south to north, the south edge west to east, and each notch edge outward from the corner.
proc write_pin_order {file quarter} {
    global block
    set side [expr {2 * $quarter}]
    set rows {}
    foreach bterm [$block getBTerms] {
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            error "pin_order: [$bterm getName] has [llength $pins] pins"
        }
        set pin [lindex $pins 0]
        set box [$pin getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
        if {[microns [$box xMin]] == 0} {
            set edge west; set along $y
        } elseif {[microns [$box yMin]] == 0} {
            set edge south; set along $x
        } elseif {abs([microns [$box xMax]] - $quarter) < 0.01 && $y >= $quarter} {
            set edge notch_vertical; set along [expr {$y - $quarter}]
        } elseif {abs([microns [$box yMax]] - $quarter) < 0.01 && $x >= $quarter} {
            set edge notch_horizontal; set along [expr {$x - $quarter}]
        } else {
            error "pin_order: [$bterm getName] at ($x, $y) is on no edge of the outline"
        }
        lappend rows [list $edge $along [$bterm getName] $layer $x $y]
    }
    set rank {west 0 south 1 notch_vertical 2 notch_horizontal 3}
    set rows [lsort -command [list apply {{rank a b} {
        set order [expr {[dict get $rank [lindex $a 0]] - [dict get $rank [lindex $b 0]]}]
        if {$order != 0} { return $order }
        expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}
    }} $rank] $rows]
    set channel [open $file w]
    puts $channel "# generated by flow/l2_data_tile/pin_order.tcl from the floorplan"
    puts $channel "edge,position,port,layer,x_um,y_um,along_um"
    set position 0
    set previous ""
    foreach row $rows {
        lassign $row edge along port layer x y
        if {$edge ne $previous} {
            set position 0
            set previous $edge
        }
        puts $channel [format "%s,%d,%s,%s,%.3f,%.3f,%.3f" $edge $position $port $layer $x $y $along]
        incr position
    }
    close $channel
    return [llength $rows]
}
