# Feed points of the tile's supply nets on the outline, as sign-off's [power] table.
# Reads ODB, EDGES (default "west south") and OUT (default stdout) from the environment, and
# exits 1 when an edge has no strap of a net or a point misses the net's TopMetal2.

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "FAIL  ODB is not set or cannot be read"
    exit 1
}
read_db $::env(ODB)

set edges {west south}
if {[info exists ::env(EDGES)] && $::env(EDGES) ne ""} {
    set edges $::env(EDGES)
}
foreach edge $edges {
    if {$edge ni {west south east north notch}} {
        puts "FAIL  unknown edge $edge (west, south, east, north or notch)"
        exit 1
    }
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set supply_layer TopMetal2
set upright_layer TopMetal1

# A strap counts for an edge when its end lies within 20 um of it. The TopMetal2 straps stop
# 10.08 um short of the west edge, and the TopMetal1 straps up to 14.5 um short of the south.
set reach [expr {20 * $units}]

# outline edges
# The die is an L, so the edges come from its polygon. Those on the bounding box are named
# after their side, and the two inner ones are the notch.
set corners [[$block getDieAreaPolygon] getPoints]
set die [$block getDieArea]
set outline {}
foreach a $corners b [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $a x1 y1
    lassign $b x2 y2
    if {$x1 == $x2} {
        set name [expr {$x1 == [$die xMin] ? "west" : ($x1 == [$die xMax] ? "east" : "notch")}]
        lappend outline [list $name vertical $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    } else {
        set name [expr {$y1 == [$die yMin] ? "south" : ($y1 == [$die yMax] ? "north" : "notch")}]
        lappend outline [list $name horizontal $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
    }
}

proc net_boxes {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc on_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set table {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "" || $net eq "NULL"} {
        puts "FAIL  no net $net_name"
        exit 1
    }
    set straps [net_boxes $net $supply_layer]
    set uprights [net_boxes $net $upright_layer]
    if {[llength $straps] == 0} {
        puts "FAIL  $net_name has no $supply_layer straps"
        exit 1
    }
    set points {}

    foreach edge $outline {
        lassign $edge name direction position low high
        if {$name ni $edges} continue
        set found 0

        # vertical edges
        if {$direction eq "vertical"} {
            foreach box $straps {
                lassign $box x1 y1 x2 y2
                set y [expr {($y1 + $y2) / 2}]
                if {$y < $low || $y > $high || $x2 - $x1 < $y2 - $y1} continue
                set half [expr {($y2 - $y1) / 2}]
                if {abs($x1 - $position) <= $reach} {
                    lappend points [list [expr {$x1 + $half}] $y]
                    incr found
                } elseif {abs($x2 - $position) <= $reach} {
                    lappend points [list [expr {$x2 - $half}] $y]
                    incr found
                }
            }
        }

        # horizontal edges
        # No TopMetal2 strap ends on these, so each TopMetal1 strap that ends by the edge is fed
        # on the nearest TopMetal2 strap of its net that it overlaps.
        if {$direction eq "horizontal"} {
            foreach box $uprights {
                lassign $box x1 y1 x2 y2
                set x [expr {($x1 + $x2) / 2}]
                if {$x < $low || $x > $high || $y2 - $y1 < $x2 - $x1} continue
                if {abs($y1 - $position) > $reach && abs($y2 - $position) > $reach} continue
                set best ""
                foreach strap $straps {
                    lassign $strap sx1 sy1 sx2 sy2
                    if {$x < $sx1 || $x > $sx2 || $sy2 < $y1 || $sy1 > $y2} continue
                    set distance [expr {abs(($sy1 + $sy2) / 2 - $position)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance [expr {($sy1 + $sy2) / 2}]]
                    }
                }
                if {$best eq ""} {
                    puts "FAIL  $net_name $upright_layer strap at x [microns $x] meets no $supply_layer strap"
                    exit 1
                }
                lappend points [list $x [lindex $best 1]]
                incr found
            }
        }

        if {$found == 0} {
            puts "FAIL  $net_name has no strap ending on the $name edge at [microns $position]"
            exit 1
        }
        puts stderr "ir_sources: $net_name $name edge at [microns $position]: $found points"
    }

    set points [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $points]]]
    foreach point $points {
        lassign $point x y
        if {![on_boxes $x $y $straps]} {
            puts "FAIL  $net_name point ([microns $x], [microns $y]) is not on a $supply_layer wire"
            exit 1
        }
    }
    set rows [lmap point $points {
        format {["%s", %s, %s]} $supply_layer [microns [lindex $point 0]] [microns [lindex $point 1]]
    }]
    lappend table "sources.$net_name = \[\n    [join $rows ",\n    "],\n\]"
    puts stderr "ir_sources: $net_name [llength $points] points on [join $edges {, }]"
}

set text "\[power\]\n[join $table \n]\n"
if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
    set file [open $::env(OUT) w]
    puts -nonewline $file $text
    close $file
} else {
    puts -nonewline $text
}
