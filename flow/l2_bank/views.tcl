# l2_bank hand-off views: the LEF abstract, or the timing model of one corner

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/config.tcl
set_thread_count 4
set out $::env(STAGE_DIR)
set corner $::env(CORNER)
file mkdir $out

# One corner a session, or the model takes the slow clock-to-output at every corner.
read_corner_libraries $macro_masters [list $corner]
read_db $::env(PREVIOUS)

# abstract
# An abstract of an unrouted layout carries no antenna figures, so each signal pin that has
# none gets the gate and the diffusion area that its net reaches inside the partition. The
# top's antenna check and repair then count the wire on its side against them.
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef.raw
    set block [ord::get_db_block]
    set figures [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set gate 0.0
        set diffusion 0.0
        foreach iterm [[$bterm getNet] getITerms] {
            set mterm [$iterm getMTerm]
            foreach entry [$mterm getDiffArea] {
                set diffusion [expr {$diffusion + [lindex $entry 0]}]
            }
            if {[$mterm hasDefaultAntennaModel]} {
                foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
                    set gate [expr {$gate + [lindex $entry 0]}]
                }
            }
        }
        dict set figures [$bterm getName] [list $gate $diffusion]
    }
    set input [open $out/$design.lef.raw r]
    set output [open $out/$design.lef w]
    set pin ""
    set lines {}
    set added 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin [string map {\\ ""} $name]
            set lines {}
        }
        if {$pin eq ""} {
            puts $output $line
            continue
        }
        lappend lines $line
        if {![regexp {^\s*END\s+\S} $line]} continue
        set known [expr {[lsearch -regexp $lines {^\s*ANTENNA}] >= 0}]
        foreach held $lines {
            puts $output $held
            if {!$known && [regexp {^\s*DIRECTION\s} $held] && [dict exists $figures $pin]} {
                lassign [dict get $figures $pin] gate diffusion
                if {$diffusion > 0} {
                    puts $output [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $pin_layer]
                }
                if {$gate > 0} {
                    puts $output [format "    ANTENNAMODEL OXIDE1 ;\n    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
                }
                incr added
            }
        }
        set pin ""
    }
    close $input
    close $output
    file delete $out/$design.lef.raw
    puts "abstract: antenna figures added to $added pins"
    exit
}

# timing model
# The SDC comes without set_driving_cell, which would count the port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
