# Spare groups of one level against the reach, ties and clocks of the spare table

set failures 0
proc pass {what} {
    puts "pass  $what"
}
proc fail {what} {
    global failures
    incr failures
    puts "FAIL  $what"
}
proc verdict {condition what} {
    if {[uplevel 1 [list expr $condition]]} { pass $what } else { fail $what }
}
proc finish {what} {
    global failures
    if {$failures == 0} {
        puts "$what: pass"
        exit 0
    }
    puts "$what: FAIL ($failures)"
    exit 1
}

foreach variable {SPARE_TABLE PREVIOUS} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        puts "FAIL  $variable is not set or not readable"
        exit 1
    }
}
source $::env(SPARE_TABLE)

# The rate mux's pll_clk leg gate, whose clock pin the port group's clock cells must lead
set leg_gate_pin u_rate_mux.u_pll_gate.u_cell/A

# A session with one corner in SESSION_CORNERS times the port groups' clock cells, and any
# other checks the layout.
if {[info exists ::env(SESSION_CORNERS)]} {
    set session_corners $::env(SESSION_CORNERS)
    if {[llength $session_corners] != 1} {
        puts "FAIL  one corner a session, not '$session_corners'"
        exit 1
    }
    set corner [lindex $session_corners 0]
    source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set_wire_values
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set variable SPEF_[string toupper $corner]
    set spef [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $::env(SPEF)}]
    read_spef -corner $corner $spef
    set level [[ord::get_db_block] getName]
    puts "database $::env(PREVIOUS)"
    puts "parasitics $corner $spef"
    puts "constraints $::env(SDC)"

    # Early and late arrival of the port clock's rise at a pin. The rise at the port reaches
    # the pin as a rise or a fall, whichever the timer has.
    proc rise_arrival {pin clock} {
        global corner
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
        set pattern [format {\(%s \^\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $clock]
        if {![regexp $pattern $text - rise_early rise_late fall_early fall_late]} {
            return {}
        }
        foreach pair [list [list $rise_early $rise_late] [list $fall_early $fall_late]] {
            lassign $pair early late
            if {[string is double -strict $early] && [string is double -strict $late]
                && abs($early) < 1e6 && abs($late) < 1e6} {
                return $pair
            }
        }
        return {}
    }

    set timed 0
    foreach {group patterns bound clock} $spare_groups($level) {
        if {[lindex $clock 0] ne "port"} continue
        set port [lindex $clock 1]
        if {[llength [get_clocks -quiet $port]] == 0} {
            fail "no clock $port in $::env(SDC)"
            continue
        }
        set gate [rise_arrival $leg_gate_pin $port]
        if {$gate eq ""} {
            fail "no $port arrival at $leg_gate_pin at $corner"
            continue
        }
        lassign $gate gate_early gate_late
        puts [format "arrival %s %s %s: early %.3f ns, late %.3f ns" $corner $port $leg_gate_pin $gate_early $gate_late]
        foreach {kind master_name count} $spare_clock_kinds {
            for {set index 0} {$index < $count} {incr index} {
                set name [spare_name $group $kind $index]
                set pins [get_pins -quiet [lmap pin $spare_clock_pins { string cat $name / $pin }]]
                if {[llength $pins] == 0} {
                    fail "no clock pin of $name"
                    continue
                }
                foreach pin $pins {
                    set pin_name [get_full_name $pin]
                    set spare [rise_arrival $pin_name $port]
                    if {$spare eq ""} {
                        fail "no $port arrival at $pin_name at $corner"
                        continue
                    }
                    lassign $spare early late
                    set lead [expr {$gate_early - $late}]
                    puts [format "arrival %s %s %s: early %.3f ns, late %.3f ns" $corner $port $pin_name $early $late]
                    verdict {$lead > 0} [format "lead %s %s %s on %s: %.3f ns" $corner $group $pin_name $leg_gate_pin $lead]
                    incr timed
                }
            }
        }
    }
    verdict {$timed > 0} "$timed clock pins timed at $corner"
    finish "spare clock lead $level $corner"
}

read_db $::env(PREVIOUS)
set block [ord::get_db_block]
set level [$block getName]
set units [expr {double([$block getDbUnitsPerMicron])}]
puts "database $::env(PREVIOUS)"
if {![info exists spare_groups($level)]} {
    puts "FAIL  the spare table has no groups for $level"
    exit 1
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance {a b} {
    global units
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $units}
}
proc is_tie {inst} {
    expr {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}
}

# Drivers of a net: input ports and output pins
proc drivers {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found port:[$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

foreach {group patterns bound clock} $spare_groups($level) {
    set group_failures $failures
    set cells 0
    set served {}
    foreach inst [spare_served $block $patterns] {
        if {![string match spare_* [$inst getName]]} {
            lappend served $inst
        }
    }
    if {[llength $served] == 0} {
        fail "group $group serves nothing ($patterns)"
        continue
    }
    set centre [spare_centre $served]
    set kinds $spare_kinds
    set port_net ""
    if {[lindex $clock 0] eq "port"} {
        lappend kinds {*}$spare_clock_kinds
        set port_net [[$block findBTerm [lindex $clock 1]] getNet]
    }
    puts [format "group %s: %d served instances, centre (%.1f, %.1f) um, bound %g um, clock %s" $group \
        [llength $served] [expr {[lindex $centre 0] / $units}] [expr {[lindex $centre 1] / $units}] $bound $clock]

    set spares_of [dict create]
    foreach {kind master_name count} $kinds {
        dict set spares_of $kind {}
        for {set index 0} {$index < $count} {incr index} {
            set name [spare_name $group $kind $index]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fail "$name is missing"
                continue
            }
            set master [[$inst getMaster] getName]
            if {$master ne $master_name} {
                fail "$name is a $master, not a $master_name"
            }
            if {![$inst isPlaced]} {
                fail "$name is [string tolower [$inst getPlacementStatus]]"
            }
            dict lappend spares_of $kind $inst
            incr cells

            # ties, open outputs and the clock
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                    if {$loads > 0} {
                        fail "$name/$pin drives $loads pins on [$net getName]"
                    }
                    continue
                }
                if {$net eq "NULL"} {
                    fail "$name/$pin is open"
                    continue
                }
                set net_drivers [drivers $net]
                if {$pin in $spare_clock_pins} {
                    set tied 0
                    foreach driver $net_drivers {
                        if {![string match port:* $driver] && [is_tie [$driver getInst]]} {
                            set tied 1
                        }
                    }
                    set clock_net [$net getName]
                    if {[llength $net_drivers] == 0} {
                        fail "$name/$pin is on $clock_net, which has no driver"
                    } elseif {$tied} {
                        fail "$name/$pin is tied through $clock_net"
                    } elseif {[$net getSigType] ne "CLOCK"} {
                        fail "$name/$pin is on $clock_net, a [string tolower [$net getSigType]] net"
                    } elseif {$kind in $spare_clock_kinds && $net ne $port_net} {
                        fail "$name/$pin is on $clock_net, not on the [lindex $clock 1] port net"
                    } else {
                        puts "clock $name/$pin: $clock_net"
                    }
                    continue
                }
                set tie [expr {$pin in $spare_high_pins ? "sg13g2_tiehi" : "sg13g2_tielo"}]
                set by_tie [expr {[llength $net_drivers] == 1 && ![string match port:* [lindex $net_drivers 0]]}]
                if {$by_tie} {
                    set by_tie [expr {[[[[lindex $net_drivers 0] getInst] getMaster] getName] eq $tie}]
                }
                if {!$by_tie} {
                    fail "$name/$pin is on [$net getName], not driven by one $tie alone"
                }
            }
        }
    }
    verdict {$failures == $group_failures} "group $group: $cells spares as in the table, placed, tied, outputs open, clocks on clock nets"

    # reach from the centre, and from the farthest served instance for the record
    dict for {kind spares} $spares_of {
        if {[llength $spares] == 0} {
            fail "reach $group $kind: no spare"
            continue
        }
        set reach 1e30
        foreach spare $spares {
            set reach [expr {min($reach, [distance $centre [centre_of $spare]])}]
        }
        set farthest 0.0
        foreach inst $served {
            set place [centre_of $inst]
            set nearest 1e30
            foreach spare $spares {
                set nearest [expr {min($nearest, [distance $place [centre_of $spare]])}]
            }
            set farthest [expr {max($farthest, $nearest)}]
        }
        verdict {$reach <= $bound} [format "reach %s %s: %.1f um from the centre (bound %g um), farthest served %.1f um" \
            $group $kind $reach $bound $farthest]
    }
}
finish "spare reach $level"
