# Holds a placed partition and its flow settings to the floorplan and scan targets.
# Reads LEF_FILES, DEF, FLOW_CONFIG and TARGET_UTILISATION from the environment; exits 1 on any miss.

set failures 0
set passes 0
proc pass {what} {
    global passes
    incr passes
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

foreach variable {LEF_FILES DEF FLOW_CONFIG TARGET_UTILISATION} {
    if {![info exists ::env($variable)]} {
        puts "FAIL  $variable is not set"
        exit 1
    }
}
foreach file [concat $::env(LEF_FILES) $::env(DEF) $::env(FLOW_CONFIG)] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)
source $::env(FLOW_CONFIG)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    global units
    expr {$value / $units}
}
set core [$block getCoreArea]
set die [$block getDieArea]

# utilisation
set macros {}
set cells {}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * $area / $core_area}]
# The outline leaves room for what the clock tree, repair and the input hold padding add after
# placement, so a placed design lies up to 4 points under the target, and the routed one is
# held to it within 2 points by the partition utilization check.
verdict {$utilisation <= $::env(TARGET_UTILISATION) && $utilisation >= $::env(TARGET_UTILISATION) - 4.0} \
    [format "utilisation %.1f%% against %s%% (placed: at most the target, at most 4 points under)" \
    $utilisation $::env(TARGET_UTILISATION)]

# macros: count, orientation, rows flush with the core
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
verdict {[llength $macros] == 5} "[llength $macros] macros, 5 expected"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$box yMin] > $middle} {
        verdict {$orient eq "R0" && [$box yMax] == [$core yMax]} \
            "$name in the north row is $orient, [expr {[$box yMax] == [$core yMax] ? "flush" : "not flush"}] with the core top (R0, flush)"
    } else {
        verdict {$orient eq "MX" && [$box yMin] == [$core yMin]} \
            "$name in the south row is $orient, [expr {[$box yMin] == [$core yMin] ? "flush" : "not flush"}] with the core bottom (MX, flush)"
    }
    if {[[$inst getMaster] getName] eq $narrow_macro} {
        verdict {[$box yMin] <= $middle} "$name: the check-bit macro stands in the south row"
    }
}

# keep-outs: no cell within the pin-edge or side keep-out of a macro
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set below [expr {[$inst getOrient] eq "R0" ? $halo_pin_edge : $halo_side}]
    set above [expr {[$inst getOrient] eq "MX" ? $halo_pin_edge : $halo_side}]
    set xl [expr {[$box xMin] - $halo_side * $units + 1}]
    set xh [expr {[$box xMax] + $halo_side * $units - 1}]
    set yl [expr {[$box yMin] - $below * $units + 1}]
    set yh [expr {[$box yMax] + $above * $units - 1}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMax] > $xl && [$other xMin] < $xh && [$other yMax] > $yl && [$other yMin] < $yh} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$cell getName] lies in the keep-out of [$inst getName]"
            }
        }
    }
}
verdict {$intruders == 0} "$intruders cells in macro keep-outs ($halo_pin_edge um at pin edges, $halo_side um elsewhere)"

# pins: edge, layer, size, pitch, clock at the south end of the east edge
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}
proc pin_edge {box die} {
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
set wrong_edge {}
set wrong_shape {}
set east_y {}
set west_y {}
set clock_y ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend wrong_edge "$name (unplaced)"
        continue
    }
    set edge [pin_edge $box $die]
    if {$name eq "clk" || [string match {req_*} $name] || [string match {rsp_*} $name]} {
        set expected east
    } else {
        set expected west
    }
    if {$edge ne $expected} {
        lappend wrong_edge "$name ($edge)"
    }
    if {[[$box getTechLayer] getName] ne $pin_layer || abs([um [$box dx]] - $pin_size) > 0.01 \
            || abs([um [$box dy]] - $pin_size) > 0.01} {
        lappend wrong_shape $name
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$name eq "clk"} {
        set clock_y $centre
    } elseif {$edge eq "east"} {
        lappend east_y $centre
    } elseif {$edge eq "west"} {
        lappend west_y $centre
    }
}
verdict {[llength $wrong_edge] == 0} "pin edges: bank ports and clock east, service west ([llength $wrong_edge] wrong: [lrange $wrong_edge 0 4])"
verdict {[llength $wrong_shape] == 0} "pins are $pin_size um squares on $pin_layer ([llength $wrong_shape] not: [lrange $wrong_shape 0 4])"
verdict {$clock_y ne "" && $clock_y < [tcl::mathfunc::min {*}$east_y]} "clk is the southmost pin of the east edge"
foreach edge {east west} {
    set positions [lsort -integer [set ${edge}_y]]
    set least 1e9
    foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
        set least [expr {min($least, [um [expr {$b - $a}]])}]
    }
    verdict {$least >= $pin_least_pitch - 0.001} [format "least pin pitch on the $edge edge %.2f um (at least %.2f)" $least $pin_least_pitch]
}

# scan chains: each from chain_in[i] to chain_out[i], through scan flops and buffers only
set scan_masters [dict values $scan_twins]
proc is_buffer {inst} {
    string match {sg13g2_buf_*} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
    string match {sg13g2_inv_*} [[$inst getMaster] getName]
}
# Scan flops and chain outputs that a net reaches, through buffers and inverters.
proc reached {net scan_masters} {
    global scan_out_bus
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_out_bus\\\[*" [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] getName] in $scan_masters && $pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {([is_buffer $inst] || [is_inverter $inst]) && [$iterm isInputSignal]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reached [$output getNet] $scan_masters]
                }
            }
        }
    }
    return $found
}
set on_chain {}
set lengths {}
set chain_faults 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in [$block findBTerm "$scan_in_bus\[$chain\]"]
    if {$in eq "NULL" || [$in getNet] eq "NULL"} {
        fail "chain $chain: no port $scan_in_bus\[$chain\] or nothing on it"
        incr chain_faults
        continue
    }
    set net [$in getNet]
    set length 0
    set last ""
    while 1 {
        set next [reached $net $scan_masters]
        if {[llength $next] != 1} {
            fail "chain $chain: after $length flops the chain reaches [llength $next] places, not one"
            incr chain_faults
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            verdict {$item eq "$scan_out_bus\[$chain\]"} "chain $chain ends on $item after $length flops"
            break
        }
        if {[dict exists $on_chain [$item getName]]} {
            fail "chain $chain: [$item getName] is on a chain twice"
            incr chain_faults
            break
        }
        dict set on_chain [$item getName] $chain
        set last [$item getName]
        incr length
        set net [[$item findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain: [$item getName] drives nothing from Q"
            incr chain_faults
            break
        }
    }
    lappend lengths $length
    foreach pattern $synchronizer_first_stages {
        if {$last ne "" && [string match $pattern $last]} {
            fail "chain $chain ends on the synchronizer stage $last"
            incr chain_faults
        }
    }
}
# Spare scan flops stay off the chains, with their scan enable tied low.
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
            return 1
        }
    }
    return 0
}
set flops 0
set spares 0
foreach inst $cells {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[string match spare_* [$inst getName]] && [tied_low [$inst findITerm SCE]]} {
        incr spares
    } else {
        incr flops
    }
}
set chained_spares [llength [lsearch -all -glob [dict keys $on_chain] spare_*]]
verdict {$chained_spares == 0} "$spares spare scan flops off the chains with scan enable tied low, $chained_spares on them"
set plain 0
foreach inst $cells {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        incr plain
    }
}
verdict {$plain == 0} "$plain flops without scan"
verdict {[dict size $on_chain] == $flops} "[dict size $on_chain] of $flops scan flops on the $scan_chain_count chains"
if {[llength $lengths] == $scan_chain_count} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    verdict {$longest - $shortest <= 2} "chain lengths $shortest to $longest (balanced within 2)"
} else {
    fail "[llength $lengths] chains traced, $scan_chain_count expected"
}

# scan enable: every SCE comes from the enable port, true, through a tree of fan-out 8 at most
set enable [$block findBTerm $scan_enable_port]
set fed {}
set inverted 0
set widest 0
proc enable_tree {net scan_masters parity} {
    upvar fed fed widest widest inverted inverted
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] getName] in $scan_masters} {
            dict set fed [$inst getName] 1
            incr inverted $parity
        } elseif {[is_buffer $inst] || [is_inverter $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    enable_tree [$output getNet] $scan_masters [expr {$parity ^ [is_inverter $inst]}]
                }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    enable_tree [$enable getNet] $scan_masters 0
}
verdict {[dict size $fed] == $flops && $inverted == 0} \
    "[dict size $fed] of $flops scan enables on $scan_enable_port, $inverted of them inverted"
verdict {$widest <= 8} "scan enable tree: largest fan-out $widest (8 at most)"

# routing layers
regexp {^(\w+)-(\w+)$} $signal_layers - lowest_signal highest_signal
verdict {$highest_signal eq "Metal5"} "highest signal layer in the flow settings: $highest_signal (Metal5)"
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
verdict {[dict keys $supply_layers] eq "TopMetal1"} "supply pins on [dict keys $supply_layers] (TopMetal1)"
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict set grid_layers [[$box getTechLayer] getName] 1
        }
    }
}
verdict {"TopMetal2" ni [dict keys $grid_layers] && "TopMetal1" in [dict keys $grid_layers] && "Metal5" in [dict keys $grid_layers]} \
    "grid layers [lsort [dict keys $grid_layers]] (Metal5 and TopMetal1, none above)"

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
