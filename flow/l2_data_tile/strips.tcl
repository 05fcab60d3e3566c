# l2_data_tile service strips: global route of the placed floorplan, and the load on each strip

source $::env(FLOW_DIR)/l2_data_tile/setup.tcl
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes a congestion report only where routes overflow, so an old one goes first.
file delete -force $out/congestion.rpt
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -allow_congestion

# strips
# The west strip runs beside banks 0 and 1 from the notch height to the north edge, and the
# south strip below banks 2 and 3 from the notch corner to the east edge. Service wires run
# along each strip, so the load is counted where they cross lines across it, one every
# tenth of its length: guides on the layers that run along the strip, against the tracks
# of those layers between the die edge and the banks.
lassign [bank_instances] bank0 bank1 bank2 bank3
set quarter [microns [[$bank1 getBBox] yMin]]
set side [expr {2 * $quarter}]
lassign [split $signal_layers -] lowest highest
set strips [list \
    west vertical 0.0 [microns [[$bank0 getBBox] xMin]] $quarter $side \
    south horizontal 0.0 [microns [[$bank2 getBBox] yMin]] $quarter $side]

set tech [ord::get_db_tech]
proc layer_direction {name} {
    global tech
    string tolower [[$tech findLayer $name] getDirection]
}

proc layer_level {name} {
    global tech
    [$tech findLayer $name] getRoutingLevel
}

# Tracks of a layer whose centre lines fall between low and high, in microns.
proc tracks_between {name low high} {
    global block tech
    set grid [$block findTrackGrid [$tech findLayer $name]]
    set positions [expr {[layer_direction $name] eq "vertical" ? [$grid getGridX] : [$grid getGridY]}]
    set count 0
    foreach position $positions {
        if {[microns $position] > $low && [microns $position] < $high} {
            incr count
        }
    }
    return $count
}

# guides
set guides {}
set channel [open $out/route.guide]
set net ""
while {[gets $channel line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $fields ni {( )}} {
        set net [lindex $fields 0]
    } elseif {[llength $fields] == 5} {
        lassign $fields xl yl xh yh layer
        lappend guides [list $net $layer [microns $xl] [microns $yl] [microns $xh] [microns $yh]]
    }
}
close $channel
if {[llength $guides] == 0} {
    error "strips: no route guides were read from $out/route.guide"
}

set report [open $out/strips.txt w]
puts $report [format "%-6s %-10s %9s %7s %7s %6s" strip cut_um layer guides tracks load]
set worst {}
foreach {strip direction across_low across_high along_low along_high} $strips {
    set layers {}
    foreach layer [lsort -unique [lmap guide $guides { lindex $guide 1 }]] {
        if {[layer_direction $layer] eq $direction && [layer_level $layer] >= [layer_level $lowest]
            && [layer_level $layer] <= [layer_level $highest]} {
            lappend layers $layer
        }
    }
    set peak 0.0
    for {set step 1} {$step < 10} {incr step} {
        set cut [expr {$along_low + $step * ($along_high - $along_low) / 10.0}]
        foreach layer $layers {
            set count 0
            foreach guide $guides {
                lassign $guide net guide_layer xl yl xh yh
                if {$guide_layer ne $layer} continue
                if {$direction eq "vertical"} {
                    set crosses [expr {$yl < $cut && $yh > $cut && $xh > $across_low && $xl < $across_high}]
                } else {
                    set crosses [expr {$xl < $cut && $xh > $cut && $yh > $across_low && $yl < $across_high}]
                }
                incr count $crosses
            }
            set tracks [tracks_between $layer $across_low $across_high]
            set load [expr {$tracks ? double($count) / $tracks : 0.0}]
            set peak [expr {max($peak, $load)}]
            puts $report [format "%-6s %10.1f %9s %7d %7d %5.1f%%" $strip $cut $layer $count $tracks [expr {100 * $load}]]
        }
    }
    dict set worst $strip $peak
}

# Nothing may be routed over the controller's quarter, which is not part of the die. The
# gcells of the notch pins straddle the notch edges, so only guides wholly beyond them count.
set outside 0
set straddling 0
foreach guide $guides {
    lassign $guide net layer xl yl xh yh
    if {$xl >= $quarter && $yl >= $quarter} {
        incr outside
    } elseif {$xh > $quarter && $yh > $quarter} {
        incr straddling
    }
}
dict for {strip peak} $worst {
    puts $report [format "%s strip: highest load %.1f%% of the tracks along it" $strip [expr {100 * $peak}]]
}
puts $report "guides over the northeast quarter: $outside, across its edges: $straddling"

# overflow
# Each entry of the congestion report is one gcell edge over its capacity, with its box.
set overflow {west 0 south 0 elsewhere 0}
if {[file exists $out/congestion.rpt]} {
    set channel [open $out/congestion.rpt]
    set excess 0
    while {[gets $channel line] >= 0} {
        if {[regexp {congestion:(\d+)} $line -> value]} {
            set excess $value
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> xl yl xh yh]} {
            set x [expr {($xl + $xh) / 2}]
            set y [expr {($yl + $yh) / 2}]
            set where elsewhere
            foreach {strip direction across_low across_high along_low along_high} $strips {
                if {$direction eq "vertical"} {
                    set inside [expr {$x >= $across_low && $x <= $across_high && $y >= $along_low && $y <= $along_high}]
                } else {
                    set inside [expr {$y >= $across_low && $y <= $across_high && $x >= $along_low && $x <= $along_high}]
                }
                if {$inside} {
                    set where $strip
                }
            }
            dict incr overflow $where $excess
        }
    }
    close $channel
    puts $report "congestion report: $out/congestion.rpt"
} else {
    puts $report "congestion report: none written, so no gcell edge overflows"
}
dict for {where excess} $overflow {
    puts $report "overflow, $where: $excess tracks"
}
close $report
if {$outside > 0} {
    error "strips: $outside route guides lie over the northeast quarter, outside the die"
}

save_stage $out routed
