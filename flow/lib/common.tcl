# Shared procedures of the layout flow

set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The layout tool's own options and checks stand with the tool layer.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# The flow platform's views come first, since sign-off reads the same ones; a macro that the
# platform lacks comes from the kit.
proc platform_or_kit {kind name suffix} {
    global platform kit_lib
    set file $platform/$kind/$name$suffix
    if {[file exists $file]} {
        return $file
    }
    return $kit_lib/sg13g2_sram/$kind/$name$suffix
}

proc read_libraries {macro_names} {
    global platform
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach name $macro_names {
        read_lef [platform_or_kit lef $name .lef]
    }
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach name $macro_names {
        read_liberty [platform_or_kit lib $name _slow_1p08V_125C.lib]
    }
}

# Liberty views by corner. Macros ship fast views at -55 C, the cells at -40 C.
set corner_suffix {
    slow {_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
    typ  {_typ_1p20V_25C.lib _typ_1p20V_25C.lib}
    fast {_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}
}

# One session with the named corners; the first is the one that repairs report by default.
proc read_corner_libraries {macro_names corners} {
    global platform corner_suffix
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach name $macro_names {
        read_lef [platform_or_kit lef $name .lef]
    }
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $corner_suffix $corner] cell_suffix macro_suffix
        read_liberty -corner $corner $platform/lib/sg13g2_stdcell$cell_suffix
        foreach name $macro_names {
            read_liberty -corner $corner [platform_or_kit lib $name $macro_suffix]
        }
    }
}

# Sign-off times the slow corner with the nominal rules' capacitance times 1.12 and the fast
# one with 0.88, so each corner of the session gets the platform's wire values scaled alike.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc set_wire_values {} {
    global platform capacitance_scale
    set corners [lmap scene [sta::scenes] { $scene name }]
    set named 0
    foreach corner $corners {
        if {[dict exists $capacitance_scale $corner]} {
            set named 1
        }
    }
    if {!$named} {
        source $platform/setRC.tcl
        return
    }
    set channel [open $platform/setRC.tcl r]
    set lines [split [read $channel] \n]
    close $channel
    foreach corner $corners {
        set scale [expr {[dict exists $capacitance_scale $corner] ? [dict get $capacitance_scale $corner] : 1.0}]
        foreach line $lines {
            set words [string trim $line]
            if {$words eq "" || [string index $words 0] eq "#"} continue
            set at [lsearch -exact $words -capacitance]
            if {$at >= 0} {
                lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
            }
            {*}$words -corner $corner
        }
    }
}

# Each stage leaves a database for the next stage and a DEF for other tools.
proc save_stage {directory name} {
    file mkdir $directory
    write_db $directory/$name.odb
    write_def $directory/$name.def
}

proc report_stage_timing {directory} {
    file mkdir $directory
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 3 > $directory/setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $directory/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/electrical.rpt
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set summary [open $directory/summary.txt w]
    puts $summary [format "wns_ns %.3f" [expr {min(0.0, $wns * 1e9)}]]
    puts $summary [format "tns_ns %.3f" [expr {$tns * 1e9}]]
    puts $summary [format "worst_slack_ns %.3f" [expr {$wns * 1e9}]]
    close $summary
    report_worst_slack -max
    report_tns
}

# Setup and hold by corner, for sessions with several corners loaded.
proc report_corner_timing {directory} {
    file mkdir $directory
    set summary [open $directory/summary.txt w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap fanout input_pins} -digits 3 > $directory/setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap input_pins} -digits 3 > $directory/hold_$corner.rpt
        foreach side {max min} name {setup hold} {
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
            puts $summary [format "%s_%s_wns_ns %.3f" $name $corner [expr {min(0.0, $worst)}]]
            puts $summary [format "%s_%s_tns_ns %.3f" $name $corner $total]
            puts $summary [format "%s_%s_worst_slack_ns %.3f" $name $corner $worst]
        }
    }
    close $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/electrical.rpt
    set summary [open $directory/summary.txt r]
    puts [read $summary]
    close $summary
}

# Late arrival of a clock's rising edge at a pin, in ns, at one corner.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock_arrival: no rising arrival of $clock at [get_full_name $pin]"
    }
    return $late
}
