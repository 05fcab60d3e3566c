# scan_en tree delay at slow to the farthest scan flop's SCE pin, against the settle wait

proc fail_now {what} {
    puts "FAIL  $what"
    exit 1
}

proc optional {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set project [file dirname [file dirname [file normalize [info script]]]]
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}

# A layout database is timed one level at a time, because the partition's timing view has no
# arc from scan_en: the top run hands the arrival and slew at each partition pin to the
# partition run. Sign-off's final views of both levels (TOP_OUT, BANK_OUT) are timed flat.
set level [optional LEVEL flat]
if {$level ni {top partition flat}} {
    fail_now "LEVEL is $level, not top, partition or flat"
}

# views
if {$level eq "flat"} {
    set ::env(CORNER) [optional CORNER slow]
    if {$::env(CORNER) ne "slow"} {
        fail_now "the settle wait is checked at slow, not $::env(CORNER)"
    }
    source $project/scripts/flat_timing_views.tcl
    check_annotation
    set wires "sign-off extraction"
} else {
    source $project/flow/lib/common.tcl
    set inputs [list DB [optional DB ""] RESULT [optional RESULT ""]]
    if {$level eq "top"} {
        lappend inputs BANK_LIB [optional BANK_LIB ""]
    } else {
        lappend inputs TOP_RESULT [optional TOP_RESULT ""]
    }
    foreach {name file} $inputs {
        if {$file eq ""} {
            fail_now "$name is not set"
        }
        if {$name ne "RESULT" && ![file readable $file]} {
            fail_now "cannot read $file"
        }
    }
    define_corners slow
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    if {$level eq "top"} {
        read_liberty -corner slow $::env(BANK_LIB)
    } else {
        foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
            read_liberty -corner slow [platform_or_kit lib $name _slow_1p08V_125C.lib]
        }
    }
    read_db $::env(DB)

    # parasitics
    # A stage before extraction has its wires estimated from the placement, with the slow
    # corner's capacitance scale.
    set spef [optional SPEF ""]
    if {$spef ne ""} {
        if {![file readable $spef]} {
            fail_now "cannot read $spef"
        }
        read_spef $spef
        set wires "extraction [file tail $spef]"
    } else {
        set_wire_values
        estimate_parasitics -placement
        set wires "placement estimate"
    }
}
set design [[ord::get_db_block] getName]

# scan_en from a clock of its own
# Every mode's constraints hold scan_en constant, so the tree is timed from a reference clock
# with no input delay, behind the constraints' port driver and late derate.
create_clock -name scan_reference -period 40.0
set_input_delay 0.0 -clock scan_reference [get_ports scan_en]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
if {$level eq "partition"} {
    set channel [open $::env(TOP_RESULT) r]
    set top_lines [split [string trim [read $channel]] \n]
    close $channel
    set pin_slew 0.0
    set pin_arrivals {}
    foreach line $top_lines {
        if {[regexp {^top (\S+) ([0-9.]+) (\d+)$} $line -> top_pin top_delay top_count]} {
            continue
        }
        if {[regexp {^pin (\S+) ([0-9.]+) ([0-9.]+)$} $line -> name arrival slew]} {
            dict set pin_arrivals $name $arrival
            set pin_slew [expr {max($pin_slew, $slew)}]
            continue
        }
        fail_now "$::env(TOP_RESULT): line not understood: $line"
    }
    if {![info exists top_delay] || [lsort [dict keys $pin_arrivals]] ne $bank_instances} {
        fail_now "$::env(TOP_RESULT) lacks the top's delay or a partition pin"
    }
    # The partition port takes the worst slew that the top delivers to any of the four pins.
    set_input_transition $pin_slew [get_ports scan_en]
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 [get_ports scan_en]
}
if {[optional CASE ""] ne ""} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
}

# arrival at every scan enable pin
proc worst_arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]
        || abs($rise) > 1e6 || abs($fall) > 1e6} {
        return ""
    }
    expr {max($rise, $fall)}
}

# Scan flops are the cells with a scan data pin; a clock gate's SCE is its test enable. A
# linked hierarchy may list the partitions' cells under * already, so pins go by full name.
# Spare scan flops are off the chains, with their scan enable tied low, and are counted apart.
set spare_enables 0
proc tied_low {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tielo"} {
            return 1
        }
    }
    return 0
}
proc scan_enable_pins {pattern} {
    global spare_enables
    set pins {}
    foreach cell [get_cells -quiet $pattern] {
        if {[get_pins -quiet -of_objects $cell -filter "lib_pin_name == SCD"] ne ""} {
            set pin [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
            if {[string match spare_* [get_name $cell]] && [tied_low $pin]} {
                incr spare_enables
                continue
            }
            dict set pins [get_full_name $pin] $pin
        }
    }
    return $pins
}

set enable_pins [scan_enable_pins *]
if {$level eq "flat"} {
    foreach name $bank_instances {
        set bank_pins [scan_enable_pins $name/*]
        if {[dict size $bank_pins] == 0} {
            fail_now "$name has no scan flop"
        }
        set enable_pins [dict merge $enable_pins $bank_pins]
    }
}
if {[dict size $enable_pins] == 0} {
    fail_now "$design has no scan flop"
}
set farthest ""
set longest -1.0
set unreached {}
dict for {name pin} $enable_pins {
    set arrival [worst_arrival $pin]
    if {$arrival eq ""} {
        lappend unreached $name
        continue
    }
    if {$arrival > $longest} {
        set longest $arrival
        set farthest $name
    }
}
if {[llength $unreached]} {
    fail_now "[llength $unreached] scan enable pins are not reached from scan_en, first [lindex $unreached 0]"
}
puts [format "%s %s: %d scan flops, farthest %s at %.3f ns (%s); %d spare scan flops with scan enable tied low" \
    $design $level [dict size $enable_pins] $farthest $longest $wires $spare_enables]

# top: the partition pins for the partition run
if {$level eq "top"} {
    set lines [list [format "top %s %.4f %d" $farthest $longest [dict size $enable_pins]]]
    foreach name $bank_instances {
        set pin [get_pins -quiet $name/scan_en]
        if {$pin eq ""} {
            fail_now "$design has no pin $name/scan_en"
        }
        set arrival [worst_arrival $pin]
        if {$arrival eq ""} {
            fail_now "$name/scan_en is not reached from scan_en"
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        lappend lines [format "pin %s %.4f %.4f" $name $arrival $slew]
        puts [format "%s/scan_en at %.3f ns, slew %.3f ns" $name $arrival $slew]
    }
    set channel [open $::env(RESULT) w]
    puts $channel [join $lines \n]
    close $channel
    exit 0
}

# the whole tile against the settle wait
set tile_delay $longest
set tile_pin $farthest
if {$level eq "partition"} {
    set tile_delay $top_delay
    set tile_pin $top_pin
    dict for {name arrival} $pin_arrivals {
        if {$arrival + $longest > $tile_delay} {
            set tile_delay [expr {$arrival + $longest}]
            set tile_pin $name/$farthest
        }
    }
}
set settle_cycles [optional SETTLE_CYCLES 16]
set pll_period [optional PLL_PERIOD 8.696]
set wait [expr {$settle_cycles * $pll_period}]
if {[optional RESULT ""] ne ""} {
    set channel [open $::env(RESULT) w]
    puts $channel [format "farthest %s\ndelay %.3f\nwait %.3f" $tile_pin $tile_delay $wait]
    close $channel
}
set line [format "scan_en to %s: %.3f ns against a settle wait of %d x %.3f ns = %.3f ns, margin %.3f ns" \
    $tile_pin $tile_delay $settle_cycles $pll_period $wait [expr {$wait - $tile_delay}]]
if {$tile_delay >= $wait} {
    puts "FAIL  $line"
    exit 1
}
puts "pass  $line"
exit 0
