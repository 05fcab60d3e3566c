# Shared procedures of the layout flow

set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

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

proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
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
