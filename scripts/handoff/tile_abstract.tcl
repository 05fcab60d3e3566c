# l2_data_tile abstract: pins and supplies of the routed tile, blocked over the L alone

source $::env(FLOW_DIR)/lib/common.tcl
set_thread_count 4
read_db $::env(DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Rectangles that cover a rectilinear outline, one row of them between each pair of
# neighbouring y coordinates of its corners.
proc outline_rectangles {points} {
    set count [llength $points]
    set levels [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
    set rectangles {}
    foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
        set middle [expr {($low + $high) / 2.0}]
        set crossings {}
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $points $index] x1 y1
            lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
            if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
                lappend crossings $x1
            }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend rectangles [list $left $low $right $high]
        }
    }
    return $rectangles
}

set outline [outline_rectangles [[$block getDieAreaPolygon] getPoints]]
set die [$block getDieArea]
set full [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
set lines {}
foreach rectangle $outline {
    lappend lines [format "     RECT  %s ;" [join [lmap value $rectangle { format %.3f [expr {$value / double($units)}] }]]]
}

# The writer blocks each layer in use over the whole bounding square. Each of those blocks is
# cut back to the L, and an OVERLAP block gives the outline, so that the notch stays free for
# the controller.
set raw $::env(OUT).raw
write_abstract_lef -bloat_occupied_layers $raw
set input [open $raw r]
set output [open $::env(OUT) w]
set inside 0
set layers 0
while {[gets $input line] >= 0} {
    set words [string trim $line]
    if {!$inside} {
        puts $output $line
        set inside [expr {$words eq "OBS"}]
        continue
    }
    if {$words eq "END"} {
        puts $output "    LAYER OVERLAP ;"
        puts $output [join $lines \n]
        puts $output $line
        set inside 0
    } elseif {[regexp {^LAYER\s+\S+\s*;$} $words]} {
        puts $output $line
        puts $output [join $lines \n]
        incr layers
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $words -> x1 y1 x2 y2]} {
        foreach value [list $x1 $y1 $x2 $y2] bound $full {
            if {abs($value - $bound) > 0.0005} {
                error "tile_abstract: obstruction $words is not the bounding square"
            }
        }
    } else {
        error "tile_abstract: unexpected obstruction line: $words"
    }
}
close $input
close $output
file delete $raw
if {$layers == 0} {
    error "tile_abstract: the abstract has no obstructions"
}
puts "tile_abstract: $layers layers blocked over [llength $outline] rectangles of the L"
