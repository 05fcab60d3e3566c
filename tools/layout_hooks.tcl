# The layout tool's own options and checks, which the flow scripts reach through these procedures

# Tree bounds. The tree builder spends skew on timing unless it is bounded, and holds the sinks'
# slew to the given figure.
proc clock_tree_bounds {max_skew sink_slew} {
    list -max_skew $max_skew -max_sink_slew $sink_slew
}

# The router's checker on the routed design as it stands, fill included; returns the marker count.
proc router_marker_count {report} {
    detailed_route -check_only -output_drc $report
    set channel [open $report r]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    if {$markers == 0 && [file size $report] > 0} {
        error "router_marker_count: $report is not empty, but no marker was read from it"
    }
    return $markers
}

# Opens, dead ends and loops found by metal alone; returns the fault count.
proc wiring_fault_count {} {
    check_wiring
}

# Routing layers for the given nets, which the routers and repairs keep to as far as they can.
proc net_routing_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# A try that can be taken back with its wiring and parasitics: try_begin, then try_end 1 to
# keep it or try_end 0 to undo it.
proc try_begin {} {
    begin_trial
}

proc try_end {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}

# The reader's note that several entries of a SPEF file fall on one net and are summed; returns
# that net's name, or "" for any other line.
proc summed_extraction_net {line} {
    if {[regexp {^\[WARNING STA-3280\] .*: several entries for (\S+) are summed\.$} $line -> net]} {
        return $net
    }
    return ""
}

# Antenna check of a written DEF by OpenROAD, the check that sign-off runs. The layout tool's
# own check_antennas reads a hardened partition's pin gate area only from the layer its LEF
# names (Metal4), and passed a 222 um Metal3 run into a partition input that OpenROAD's check
# finds at a ratio of 251. Returns the names of the nets that break a rule.
proc open_antenna_nets {def lefs report} {
    set script [file rootname $report].tcl
    set channel [open $script w]
    foreach lef $lefs {
        puts $channel [list read_lef $lef]
    }
    puts $channel [list read_def $def]
    puts $channel [list check_antennas -report_file $report]
    close $channel
    file delete $report
    if {[catch {exec openroad -threads 4 -no_splash -exit $script > [file rootname $report].log 2>@1} message]} {
        error "open_antenna_nets: OpenROAD stopped on $script: $message"
    }
    set log [open [file rootname $report].log r]
    set text [read $log]
    close $log
    if {![regexp {Found (\d+) net violations} $text - count]} {
        error "open_antenna_nets: no count of net violations in [file rootname $report].log"
    }
    set nets {}
    if {[file exists $report]} {
        set channel [open $report r]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^Net: (\S+)} $line - name]} {
                lappend nets $name
            }
        }
        close $channel
    }
    if {[llength $nets] != $count} {
        error "open_antenna_nets: OpenROAD counted $count nets, the report names [llength $nets]"
    }
    return $nets
}
