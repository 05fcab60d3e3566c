# Port pins along one edge, in the order given

# Spreads the ports evenly from start to end (microns along the edge), with square pins so
# that tracks of either direction reach them.
proc place_edge_pins {ports edge layer start end size {least_pitch 1.05}} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set pitch [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
    if {$count > 1 && $pitch < $least_pitch} {
        error "place_edge_pins: $count pins need [expr {$least_pitch * ($count - 1)}] um on the $edge edge, not [expr {$end - $start}]"
    }
    set die [ord::get_die_area]
    lassign $die die_xl die_yl die_xh die_yh
    set half [expr {$size / 2.0}]
    set position $start
    foreach port $ports {
        switch $edge {
            east  { set location [list [expr {$die_xh - $half}] $position] }
            west  { set location [list [expr {$die_xl + $half}] $position] }
            north { set location [list $position [expr {$die_yh - $half}]] }
            south { set location [list $position [expr {$die_yl + $half}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size [list $size $size] \
            -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# Port names of a bus, bit 0 first, or of a single port.
proc port_bits {pattern} {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    lsort -command compare_bits $names
}

proc compare_bits {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a - base_a index_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b - base_b index_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    if {$index_a eq ""} { set index_a -1 }
    if {$index_b eq ""} { set index_b -1 }
    expr {$index_a - $index_b}
}
