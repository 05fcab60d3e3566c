# Repair on the routed layout, timed with its own extraction, ahead of fill. The global-route
# estimates of the 125 MHz grade missed some long nets by up to 1 ns at slow, so the last setup
# and hold repair runs on extracted wires. Only the nets of new, resized or moved cells are
# routed again.

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

proc post_route_repair {out route_arguments} {
    global platform post_route_setup_margin post_route_hold_margin
    set block [ord::get_db_block]

    # extraction of the routed layout
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/routed.spef
    read_spef $out/routed.spef
    report_corner_timing $out/reports/routed

    # repair
    set before [cell_places]
    global_route -start_incremental
    repair_timing -setup -setup_margin $post_route_setup_margin
    repair_timing -hold -hold_margin $post_route_hold_margin
    detailed_placement
    check_placement -verbose

    # nets of the changed cells
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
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
    puts [format "post-route repair: %d cells added, %d nets routed again" \
        [expr {[llength [$block getInsts]] - [dict size $before]}] [llength $nets]]
    detailed_route {*}$route_arguments
}
