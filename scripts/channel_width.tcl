# Holds the channels between the tile's partitions and its notch edges, and the service strips,
# to their limits on a placed or routed tile.
# Reads LEF_FILES and DEF from the environment, and exits 1 on any miss.

foreach variable {LEF_FILES DEF} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL  $variable is not set"
        exit 1
    }
}
foreach file [concat $::env(LEF_FILES) $::env(DEF)] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# limits
set channel_limit 30.0
set strip_least 100.0

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    global units
    expr {$value / $units}
}

# The outline is an L: the notch corner is the one die vertex that lies inside the bounding box.
set outline [$block getDieAreaPolygon]
set points [$outline getPoints]
set xs [lmap point $points { lindex $point 0 }]
set ys [lmap point $points { lindex $point 1 }]
set die_low_x [tcl::mathfunc::min {*}$xs]
set die_low_y [tcl::mathfunc::min {*}$ys]
set notch {}
foreach point $points {
    lassign $point x y
    if {$x > $die_low_x && $x < [tcl::mathfunc::max {*}$xs] && $y > $die_low_y && $y < [tcl::mathfunc::max {*}$ys]} {
        lappend notch $point
    }
}
if {[llength $points] != 6 || [llength $notch] != 1} {
    puts "FAIL  the die is not an L of six vertices with one notch corner ([llength $points] vertices)"
    exit 1
}
lassign [lindex $notch 0] notch_x notch_y

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "l2_bank"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
    puts "FAIL  [llength $banks] partitions found, 4 expected"
    exit 1
}
lassign [lmap name $banks { [$block findInst $name] getBBox }] box0 box1 box2 box3

set failures 0
proc verdict {holds what} {
    global failures
    if {$holds} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr failures
    }
}

# Each partition must face its notch edge across the channel. A port edge set back or a bank
# left out of its quarter shows as a wide channel or a negative one.
set measures [list \
    "[lindex $banks 0] to the vertical notch edge" [expr {$notch_x - [$box0 xMax]}] \
    "[lindex $banks 1] to the vertical notch edge" [expr {$notch_x - [$box1 xMax]}] \
    "[lindex $banks 2] to the horizontal notch edge" [expr {$notch_y - [$box2 yMax]}] \
    "[lindex $banks 3] to the horizontal notch edge" [expr {$notch_y - [$box3 yMax]}] \
    "between [lindex $banks 0] and [lindex $banks 1]" [expr {[$box0 yMin] - [$box1 yMax]}] \
    "between [lindex $banks 2] and [lindex $banks 3]" [expr {[$box3 xMin] - [$box2 xMax]}]]
foreach {what width} $measures {
    set width [um $width]
    verdict [expr {$width >= 0 && $width <= $channel_limit}] \
        [format "channel %s: %.2f um, limit %.1f" $what $width $channel_limit]
}

# The port edges must reach the notch corner's row of banks: bank 1 sits on the corner's
# height and bank 2 against its side.
verdict [expr {[$box1 yMin] == $notch_y && [$box2 xMin] == $notch_x}] \
    [format "banks by the notch corner: %s at y %.2f, %s at x %.2f, corner (%.2f, %.2f)" \
        [lindex $banks 1] [um [$box1 yMin]] [lindex $banks 2] [um [$box2 xMin]] [um $notch_x] [um $notch_y]]

# service strips
set west [um [expr {min([$box0 xMin], [$box1 xMin]) - $die_low_x}]]
set south [um [expr {min([$box2 yMin], [$box3 yMin]) - $die_low_y}]]
verdict [expr {$west >= $strip_least}] [format "west strip: %.2f um, at least %.1f" $west $strip_least]
verdict [expr {$south >= $strip_least}] [format "south strip: %.2f um, at least %.1f" $south $strip_least]

exit [expr {$failures > 0}]
