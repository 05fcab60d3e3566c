# One level of a routed layout in one mode at one corner, on sign-off's extraction

source $::env(FLOW_DIR)/lib/common.tcl
set corner $::env(CORNER)
set out $::env(STAGE_DIR)
file mkdir $out

# views and database
if {$::env(DESIGN) eq "l2_bank"} {
    source $::env(FLOW_DIR)/l2_bank/config.tcl
    set_thread_count 4
    read_corner_libraries $macro_masters [list $corner]
    read_db $::env(PREVIOUS)
} else {
    set session_corners [list $corner]
    source $::env(FLOW_DIR)/l2_data_tile/setup.tcl
}

# constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics
read_spef $::env(SPEF)
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing] || $missing > 0} {
    puts "FAIL  drivers without extracted parasitics: $annotation"
    exit 1
}

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] scripts failing_endpoints.tcl]
write_failing_endpoints $out $corner

# SRAM read into stage C, worst path per SRAM with the clock network expanded
if {$::env(DESIGN) eq "l2_bank"} {
    set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "name == A_CLK"]
    set stage_c [get_cells {stage_c_data*}]
    if {[llength $sram_clocks] != 5 || [llength $stage_c] == 0} {
        puts "FAIL  SRAM clock pins ([llength $sram_clocks]) or stage-C registers ([llength $stage_c]) not found"
        exit 1
    }
    report_checks -path_delay max -from $sram_clocks -to $stage_c -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3 > $out/sram_read.rpt
}
