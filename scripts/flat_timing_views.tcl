# Flat tile at one corner: each level's final netlist and extraction, the partitions by instance
# Reads TOP_OUT, BANK_OUT and CORNER (slow or fast) from the environment.

proc fail_now {what} {
    puts "FAIL  $what"
    exit 1
}

foreach variable {TOP_OUT BANK_OUT CORNER} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail_now "$variable is not set"
    }
}
set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/lib/common.tcl

set corner $::env(CORNER)
set extraction_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $extraction_corners $corner]} {
    fail_now "corner $corner is not one of [dict keys $extraction_corners]"
}
set extraction [dict get $extraction_corners $corner]
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}

set top_netlist $::env(TOP_OUT)/layout/final.v
set bank_netlist $::env(BANK_OUT)/layout/final.v
set top_spef $::env(TOP_OUT)/parasitics/$extraction.spef
set bank_spef $::env(BANK_OUT)/parasitics/$extraction.spef
foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef] {
    if {![file readable $file]} {
        fail_now "cannot read $file"
    }
}

# cells and SRAMs at this corner, then both levels linked flat
read_corner_libraries $sram_masters [list $corner]
read_verilog $bank_netlist
read_verilog $top_netlist
link_design -hier l2_data_tile
set block [ord::get_db_block]
foreach name $bank_instances {
    if {[get_cells -quiet $name] eq ""} {
        fail_now "the top netlist has no partition $name"
    }
    if {[get_cells -quiet $name/*] eq ""} {
        fail_now "$name is a black box, not the partition's netlist"
    }
}

# parasitics
read_spef $top_spef
foreach name $bank_instances {
    read_spef -path $name $bank_spef
}
puts "flat views: $top_netlist and $bank_netlist, $extraction extraction, [llength [get_cells -hierarchical *]] cells"

# Nets that drive loads without parasitics would be timed as ideal wires.
proc check_annotation {} {
    with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
        fail_now "the parasitic annotation report could not be read"
    }
    if {$missing > 0} {
        fail_now "$missing drivers have no extracted parasitics"
    }
    puts "pass  every driver has extracted parasitics"
}

# Reads one mode's constraints as sign-off does, with the tree built and clocks propagated.
proc read_mode {mode} {
    global project
    set sdc $project/constraints/l2_data_tile/$mode.sdc
    if {![file readable $sdc]} {
        fail_now "cannot read $sdc"
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
