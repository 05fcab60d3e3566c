# Engineering change orders on a routed database: cells added by name, loads hung on the
# existing trees, placement of the new cells alone, scan stitching, and the reroute of the nets
# whose pins changed

set eco_added {}
set eco_touched {}
set eco_moved_pins {}
set eco_max_fanout 8

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# The net on a pin of an existing cell.
proc eco_pin_net {inst_name pin} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: nothing on $inst_name/$pin"
    }
    $iterm getNet
}

# The database keeps the netlist's escapes in names, such as d_row\[0\].
proc eco_name {name} {
    string map {[ \\[ ] \\]} [string map {\\ {}} $name]
}

# The one existing cell whose name, read without escapes, matches the pattern.
proc eco_find_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances match $pattern, one expected"
    }
    lindex $found 0
}

# The net behind an input port's buffer, where new loads go.
proc eco_port_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port $name"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [eco_is_buffer [$iterm getInst]]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    error "eco: port $name has no input buffer"
}

proc eco_touch {net} {
    global eco_touched
    if {[$net getName] ni $eco_touched} {
        lappend eco_touched [$net getName]
    }
}

proc eco_new_net {name} {
    set block [ord::get_db_block]
    set name [eco_name $name]
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    eco_touch $net
    return $net
}

# Adds a cell with its pins on the given nets (pin net pin net ...). An output may be given a
# net name that does not exist yet.
proc eco_add {master name connections} {
    global eco_added
    set block [ord::get_db_block]
    set name [eco_name $name]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: instance $name exists"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        if {[string first "dbNet" $net] < 0} {
            set net [eco_new_net $net]
        }
        $iterm connect $net
        eco_touch $net
    }
    lappend eco_added $inst
    return $inst
}

# The net on an output pin of a cell, new or old.
proc eco_out {inst pin} {
    [$inst findITerm $pin] getNet
}

# Moves one pin of an existing cell to another net.
proc eco_move_pin {inst_name pin net} {
    global eco_moved_pins
    set iterm [[eco_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
    lappend eco_moved_pins "$inst_name/$pin"
}

proc eco_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
        incr count -1
    }
    return $count
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc eco_is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# The net at the root of a buffer tree: drivers are followed back through buffers.
proc eco_tree_root {net} {
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq "" || ![eco_is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The nets of a buffer tree from its root down, leaves (whose loads hold no buffer) marked.
proc eco_tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set below {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [eco_is_buffer [$iterm getInst]]} {
                lappend below [[[$iterm getInst] findITerm X] getNet]
            }
        }
        lappend queue {*}$below
        lappend nets [list $net [expr {[llength $below] == 0}]]
    }
    return $nets
}

# Of the given nets, the one whose driver is nearest to a point with room for more loads.
proc eco_nearest_with_room {nets x y extra} {
    global eco_max_fanout
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[eco_loads $net] + $extra > $eco_max_fanout} continue
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# The leaf of the given net's tree nearest to a point (in database units) with room for more
# loads. A clock, reset or scan enable net so gets new sinks without passing the fanout limit.
# Where every leaf is full, a new buffer of the leaves' kind hangs on the nearest net with room.
# On a clock tree, only the leaves whose drivers the clock reaches within the given window of
# the leaves' median arrival are taken, so that a new sink is not early or late against the rest.
proc eco_tree_tap {example x y {extra 1} {clock ""} {window 0.0}} {
    set root [eco_tree_root $example]
    set nets [eco_tree_nets $root]
    set leaves [lmap entry $nets { if {[lindex $entry 1]} { lindex $entry 0 } else continue }]
    if {$clock ne ""} {
        set leaves [eco_leaves_on_time $leaves $clock $window]
    }
    set best [eco_nearest_with_room $leaves $x $y $extra]
    return [eco_tap_or_buffer $best $example $nets $x $y]
}

# The given leaf, or where it is "", a new buffer on the nearest net of the tree with room.
proc eco_tap_or_buffer {best example nets x y} {
    if {$best ne ""} {
        return $best
    }
    set parent [eco_nearest_with_room [lmap entry $nets { lindex $entry 0 }] $x $y 1]
    if {$parent eq ""} {
        error "eco: no net of the tree of [[eco_tree_root $example] getName] has room for more loads"
    }
    set master [[[[eco_driver $example] getInst] getMaster] getName]
    set count [llength [lsearch -all -glob [lmap inst $::eco_added { $inst getName }] eco_tree_buffer_*]]
    set buffer [eco_add $master eco_tree_buffer_$count [list A $parent X tree_tap_$count]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    eco_out $buffer X
}

proc eco_leaves_on_time {leaves clock window} {
    global eco_leaf_arrivals
    if {![info exists eco_leaf_arrivals]} {
        set eco_leaf_arrivals [dict create]
    }
    set timed {}
    foreach net $leaves {
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        if {![dict exists $eco_leaf_arrivals $pin_name]} {
            dict set eco_leaf_arrivals $pin_name [clock_arrival [get_pins $pin_name] $clock [[lindex [sta::scenes] 0] name]]
        }
        lappend timed [list $net [dict get $eco_leaf_arrivals $pin_name]]
    }
    set sorted [lsort -real -index 1 $timed]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
    lmap entry $timed {
        if {abs([lindex $entry 1] - $median) <= $window} { lindex $entry 0 } else continue
    }
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Middle of the existing cells that share a net with the cell, over nets of at most 20 pins.
proc eco_neighbour_centre {inst {new_too 0}} {
    global eco_added
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || (!$new_too && $neighbour in $eco_added)} continue
            if {[$neighbour getPlacementStatus] eq "NONE" || [$neighbour getPlacementStatus] eq "UNPLACED"} continue
            lassign [eco_centre $neighbour] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return ""
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Fill cells in a square of the given half width around a point, which make room for a new cell.
proc eco_clear_fill {x y half} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] fx fy
        if {abs($fx - $x) <= $half && abs($fy - $y) <= $half} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# Puts each of the given new cells that has no place yet at the middle of the cells it connects
# to, clears fill around them, and legalizes with every other cell locked, so that only they move.
proc eco_place {cells fill_half} {
    global eco_added
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set pending {}
    foreach inst $cells {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend pending $inst
        }
    }
    for {set round 0} {$round < 3 && [llength $pending]} {incr round} {
        set left {}
        foreach inst $pending {
            set centre [eco_neighbour_centre $inst [expr {$round > 0}]]
            if {$centre eq ""} {
                lappend left $inst
                continue
            }
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
        set pending $left
    }
    if {[llength $pending]} {
        error "eco: no place found for [lmap inst $pending { $inst getName }]"
    }
    # The cleared square doubles until the new cells fit.
    set cleared 0
    set half $fill_half
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        foreach inst $cells {
            incr cleared [eco_clear_fill {*}[eco_centre $inst] [expr {round($half * $units)}]]
        }
        set locked {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set failed [catch {detailed_placement} message]
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        if {!$failed} break
        puts "eco: new cells do not fit with fill cleared within $half um ($message)"
        set half [expr {$half * 2}]
    }
    if {$attempt == 4} {
        error "eco: the new cells found no place"
    }
    puts "eco: [llength $cells] cells placed, $cleared fill cells cleared"
    return $cleared
}

# Puts a new scan flop on the chain just ahead of the nearest existing scan flop of the same
# clock tree: it takes that flop's scan input, and hands its own output on.
proc eco_stitch {flop scan_masters} {
    set block [ord::get_db_block]
    lassign [eco_centre $flop] x y
    set clock_root [eco_tree_root [[$flop findITerm CLK] getNet]]
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {$inst eq $flop || [[$inst getMaster] getName] ni $scan_masters} continue
        set scan_in [$inst findITerm SCD]
        if {[$scan_in getNet] eq "NULL"} continue
        if {[eco_tree_root [[$inst findITerm CLK] getNet]] ne $clock_root} continue
        lassign [eco_centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no scan flop on the clock tree of [$flop getName]"
    }
    set chain_net [[$best findITerm SCD] getNet]
    [$flop findITerm SCD] connect $chain_net
    eco_touch $chain_net
    eco_move_pin [$best getName] SCD [eco_out $flop Q]
    return [$best getName]
}

# Global routing follows the edits from here on, so that only the changed nets get new guides.
proc eco_begin {} {
    global_route -start_incremental
}

# Destroys the wires of every net whose pins changed or whose cells moved, and routes them again.
proc eco_route {route_arguments} {
    global eco_touched eco_added
    set block [ord::get_db_block]
    set nets {}
    foreach name $eco_touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
        }
    }
    foreach inst $eco_added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "eco: [llength $nets] nets routed again"
    detailed_route {*}$route_arguments
    return $nets
}

# Nets found by what they compute. Every net in the fanout of the given input nets that is a
# function of them alone gets its truth table over all their values, as one integer with a bit
# for each input value (input k is bit k of the value). Returns name and polarity (1, or 0 for
# the complement) of each net whose table equals the given one.
proc eco_find_function {inputs table} {
    set count [llength $inputs]
    set size [expr {1 << $count}]
    set mask [expr {(1 << $size) - 1}]
    set values [dict create]
    for {set k 0} {$k < $count} {incr k} {
        set column 0
        for {set value 0} {$value < $size} {incr value} {
            if {($value >> $k) & 1} {
                set column [expr {$column | (1 << $value)}]
            }
        }
        dict set values [[lindex $inputs $k] getName] $column
    }
    set queue $inputs
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$inst in $seen} continue
            set outputs [eco_evaluate $inst $values $mask]
            if {$outputs eq ""} continue
            lappend seen $inst
            foreach {name column} $outputs {
                dict set values $name $column
                lappend queue [[ord::get_db_block] findNet $name]
            }
        }
    }
    set found {}
    dict for {name column} $values {
        if {$column == $table} {
            lappend found [list $name 1]
        } elseif {$column == ($table ^ $mask)} {
            lappend found [list $name 0]
        }
    }
    puts "eco: [dict size $values] nets evaluated over [llength $inputs] inputs, [llength $found] match"
    return $found
}

# The output columns of a combinational cell whose inputs all have columns, or "".
proc eco_evaluate {inst values mask} {
    set master [[$inst getMaster] getName]
    set library [lindex [get_lib_cells */$master] 0]
    if {$library eq ""} {
        return ""
    }
    set inputs [dict create]
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            if {![dict exists $values [$net getName]]} {
                return ""
            }
            dict set inputs $pin [dict get $values [$net getName]]
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $pin [$net getName]
        }
    }
    set result {}
    foreach {pin net_name} $outputs {
        set function [get_property [get_lib_pins [get_full_name $library]/$pin] function]
        if {$function eq ""} {
            return ""
        }
        set expression [string map {! ~ * & + |} $function]
        set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression]
        foreach name [lsort -unique -decreasing $names] {
            if {![dict exists $inputs $name]} {
                return ""
            }
        }
        set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $inputs &]}]
        lappend result $net_name [expr "([subst $expression]) & $mask"]
    }
    return $result
}

# The released chain list with each new scan flop put ahead of the flop it was stitched before,
# in stitching order, and every chain's length counted again.
proc eco_write_chains {released out stitched} {
    set input [open $released r]
    set chains {}
    while {[gets $input line] >= 0} {
        if {[regexp {^chain } $line]} {
            lappend chains [list [join [lrange $line 0 3] " "] {}]
        } elseif {[string trim $line] ne ""} {
            set last [lindex $chains end]
            lset chains end 1 [concat [lindex $last 1] [list [string trim $line]]]
        }
    }
    close $input
    foreach pair $stitched {
        lassign $pair flop next
        set placed 0
        for {set index 0} {$index < [llength $chains]} {incr index} {
            set members [lindex $chains $index 1]
            set at [lsearch -exact $members $next]
            if {$at >= 0} {
                lset chains $index 1 [linsert $members $at $flop]
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "eco: $next is on no chain of $released"
        }
    }
    set output [open $out w]
    foreach chain $chains {
        lassign $chain head members
        puts $output "$head [llength $members]"
        foreach member $members {
            puts $output "  $member"
        }
    }
    close $output
}

# A new register's clock from the on-time leaves with room nearest to it: of the four nearest,
# the one that brings its clock pin nearest to the median arrival of the registers on them.
proc eco_clock_tap {register example clock window} {
    lassign [eco_centre $register] x y
    set leaves [eco_tree_nets [eco_tree_root $example]]
    set leaves [lmap entry $leaves { if {[lindex $entry 1]} { lindex $entry 0 } else continue }]
    set leaves [eco_leaves_on_time $leaves $clock $window]
    set candidates {}
    foreach net $leaves {
        if {[eco_loads $net] + 1 > $::eco_max_fanout} continue
        lassign [[[eco_driver $net] getInst] getLocation] dx dy
        lappend candidates [list $net [expr {abs($dx - $x) + abs($dy - $y)}]]
    }
    if {![llength $candidates]} {
        error "eco: no on-time clock leaf has room for [$register getName]"
    }
    set scene [[lindex [sta::scenes] 0] name]
    set pin [get_pins "[$register getName]/CLK"]
    set sinks {}
    foreach entry [lrange [lsort -real -index 1 $candidates] 0 3] {
        set net [lindex $entry 0]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [clock_arrival [get_pins "[[$iterm getInst] getName]/CLK"] $clock $scene]
            }
        }
    }
    set sinks [lsort -real $sinks]
    set target [lindex $sinks [expr {[llength $sinks] / 2}]]
    set best ""
    foreach entry [lrange [lsort -real -index 1 $candidates] 0 3] {
        set net [lindex $entry 0]
        [$register findITerm CLK] connect $net
        set error [expr {abs([clock_arrival $pin $clock $scene] - $target)}]
        [$register findITerm CLK] disconnect
        if {$best eq "" || $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    [$register findITerm CLK] connect $best
    eco_touch $best
    return $best
}
