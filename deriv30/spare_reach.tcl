# Spare groups of one level of the derivative against the spare table's reach, ties and clocks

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

foreach variable {SPARE_TABLE PREVIOUS SPARE_KEYS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL  $variable is not set"
        exit 1
    }
}
foreach variable {SPARE_TABLE PREVIOUS} {
    if {![file readable $::env($variable)]} {
        puts "FAIL  $variable $::env($variable) is not readable"
        exit 1
    }
}
source $::env(SPARE_TABLE)

# The table is keyed by the flow's level names, and the derivative's blocks carry module names
# of their own (SPARE_KEYS pairs them as MODULE=KEY).
proc table_key {module} {
    foreach pair $::env(SPARE_KEYS) {
        lassign [split $pair =] name key
        if {$name eq $module} {
            return $key
        }
    }
    return ""
}

set leg_gate_pin u_rate_mux.u_pll_gate.u_cell/A

# Behind the port net the tile's flow hangs the rate mux group's clock cells on the output of
# one buffer that the port net feeds. Returns that buffer's name, "port" for the port net
# itself, or "" for any other net.
proc port_side {net port_net} {
    if {$net eq $port_net} {
        return port
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
        return ""
    }
    set buffer [[lindex $drivers 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        return ""
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $port_net} {
            return [$buffer getName]
        }
    }
    return ""
}

# lead session
# With one corner in SESSION_CORNERS the rate mux group's clock cells are timed against the leg
# gate's clock pin. A session with both corners would mix them in a generated clock's latency.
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
    set module [[ord::get_db_block] getName]
    set level [table_key $module]
    if {$level eq "" || ![info exists spare_groups($level)]} {
        puts "FAIL  no spare groups for $module in the table"
        exit 1
    }
    puts "database $::env(PREVIOUS)"
    puts "parasitics $corner $spef"
    puts "constraints $::env(SDC)"

    # Early and late arrival of the port clock's rise at a pin, as a rise or a fall there,
    # whichever the timer carries.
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
    finish "spare clock lead $module $corner"
}

# placement, ties, clocks and reach
read_db $::env(PREVIOUS)
set block [ord::get_db_block]
set module [$block getName]
set level [table_key $module]
set units [expr {double([$block getDbUnitsPerMicron])}]
puts "database $::env(PREVIOUS)"
if {$level eq "" || ![info exists spare_groups($level)]} {
    puts "FAIL  no spare groups for $module in the table (keys: $::env(SPARE_KEYS))"
    exit 1
}
puts "$module: groups of $level"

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
        set loads [lsort [lmap iterm [$port_net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
        puts "port net [$port_net getName]: [llength $loads] loads, [join $loads {, }]"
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
                    set side [expr {$kind in $spare_clock_kinds ? [port_side $net $port_net] : "any"}]
                    if {[llength $net_drivers] == 0} {
                        fail "$name/$pin is on $clock_net, which has no driver"
                    } elseif {$tied} {
                        fail "$name/$pin is tied through $clock_net"
                    } elseif {[$net getSigType] ne "CLOCK"} {
                        fail "$name/$pin is on $clock_net, a [string tolower [$net getSigType]] net"
                    } elseif {$side eq ""} {
                        fail "$name/$pin is on $clock_net, neither the [lindex $clock 1] port net nor behind one buffer on it"
                    } elseif {$side eq "port"} {
                        puts "clock $name/$pin: $clock_net, the port net"
                    } elseif {$side ne "any"} {
                        puts "clock $name/$pin: $clock_net, behind $side on the port net"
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
finish "spare reach $module"
