# Rate mux: the stop flag's clears against the pll_clk leg, on one tile database at slow and fast

# Both corners in one session, unless SESSION_CORNERS names the corners to load.
set session_corners {slow fast}
if {[info exists ::env(SESSION_CORNERS)] && $::env(SESSION_CORNERS) ne ""} {
    set session_corners $::env(SESSION_CORNERS)
}
source $::env(FLOW_DIR)/l2_data_tile/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $::env(SPEF)

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

proc one_path {what args} {
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] == 0} {
        puts "FAIL  no path for $what"
        exit 1
    }
    lindex $ends 0
}

set gate u_rate_mux.u_pll_gate.u_cell
set inverter u_rate_mux.u_pll_clk_inv.u_cell
set flag_cells [dict create low [get_cells {u_rate_mux.low_seen[3]*}] high [get_cells {u_rate_mux.high_seen[3]*}]]
set sync_names {first q}
set sync_cells [dict create]
foreach name $sync_names {
    dict set sync_cells $name [get_cells u_rate_mux.u_ref_off_pll_sync.${name}\$*]
}
set free_clear [get_pins u_rate_mux.pll_free*/RESET_B]
set flag_net [get_nets -of_objects $free_clear]
# arrival at a pin, from the worst path through it
proc arrival_at {pin args} {
    set end [one_path "a path through [get_full_name $pin]" {*}$args]
    foreach point [get_property $end points] {
        if {[get_property $point pin] eq $pin} {
            return [expr {[get_property $point arrival] * 1e-9}]
        }
    }
    puts "FAIL  the path found does not pass [get_full_name $pin]"
    exit 1
}

proc pin_of {cell name} {
    get_pins -of_objects $cell -filter "name==$name"
}

# Repair may buffer the flag's net, so a clear on a buffer of it counts as on it.
proc on_net {pin net} {
    set own [get_nets -of_objects $pin]
    if {[get_full_name $own] eq [get_full_name $net]} {
        return 1
    }
    set driver [get_pins -of_objects $own -filter "direction==output"]
    if {[llength $driver] != 1 || ![string match sg13g2_buf* [get_property [get_cells -of_objects $driver] ref_name]]} {
        return 0
    }
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    expr {[llength $input] == 1 && [get_full_name [get_nets -of_objects $input]] eq [get_full_name $net]}
}

set sync_on_flag 1
foreach name $sync_names {
    if {![on_net [pin_of [dict get $sync_cells $name] RESET_B] $flag_net]} {
        set sync_on_flag 0
    }
}
puts "database $::env(PREVIOUS)"
puts "flag net [get_full_name $flag_net]: synchronizer clears [expr {$sync_on_flag ? "on it" : "not on it (tied)"}]"

set gate_insertion [dict create]

# The synchronizers' D pins are lifted from their bound first, so that their checks give the
# flops' clock insertion.
unset_path_exceptions -to [get_pins {u_rate_mux.u_rate_pll_sync.first*/D u_rate_mux.u_rate_ref_sync.first*/D
    u_rate_mux.u_ref_off_pll_sync.first*/D u_rate_mux.u_pll_on_ref_sync.first*/D}]

foreach corner $session_corners {
    # insertion: the gate's clock pin from its gating checks, each flop's from its D checks
    puts "=== insertion $corner"
    set setup [one_path "gating setup" -scenes $corner -to [get_pins $gate/B] -path_delay max]
    dict set gate_insertion $corner [$setup target_clk_delay]
    set hold [one_path "gating hold" -scenes $corner -to [get_pins $gate/B] -path_delay min]
    puts [format "insertion %s pll_clk to %s/A: early %s ns, late %s ns" $corner $gate \
        [ns [$setup target_clk_delay]] [ns [$hold target_clk_delay]]]
    foreach name $sync_names {
        set data [pin_of [dict get $sync_cells $name] D]
        set early [one_path "$name D setup" -scenes $corner -to $data -path_delay max]
        set late [one_path "$name D hold" -scenes $corner -to $data -path_delay min]
        puts [format "insertion %s pll_clk to %s: early %s ns, late %s ns" $corner \
            [get_full_name [pin_of [dict get $sync_cells $name] CLK]] [ns [$early target_clk_delay]] \
            [ns [$late target_clk_delay]]]
    }

    puts "=== gating hold $corner"
    puts [format "gating hold %s %s/B: slack %s ns" $corner $gate [ns [$hold slack]]]
    report_checks -scenes $corner -to [get_pins $gate/B] -path_delay min -format full_clock_expanded -digits 3
}

# The detector's clears and the flag's paths are excepted in the constraints, and the
# clear arc through the detector's flops is off by default. Both are lifted here, so that
# the timer follows a restart edge through the clear to each pin of the flag's net.
unset_path_exceptions -through [get_pins {u_rate_mux.high_seen*/RESET_B u_rate_mux.low_seen*/RESET_B}]
unset_path_exceptions -from [dict values $flag_cells] -to [get_clocks pll_clk]
unset_path_exceptions -from [dict values $flag_cells] -to [get_pins {u_rate_mux.u_ref_off_pll_sync.*/RESET_B}]
unset_case_analysis [get_pins $gate/C]
set ::sta_preset_clear_arcs_enabled 1

foreach corner $session_corners {
    # The plan's window table, from the late figures: the flag's ref_clk edge to the allow
    # pin, the restart edge through the clear to it, and the restart edge to the clock pin.
    puts "=== window $corner"
    set low [dict get $flag_cells low]
    set flag_set [one_path "flag set" -scenes $corner -from [get_clocks ref_clk] \
        -through [pin_of $low Q] -fall_to [get_pins $gate/C] -path_delay max]
    set flag_clear [one_path "flag clear" -scenes $corner -rise_from [get_ports pll_clk] \
        -through [pin_of $low RESET_B] -rise_to [get_pins $gate/C] -path_delay max]
    set flag_clock [one_path "flag clock" -scenes $corner -to [pin_of $low D] -path_delay min]
    set clear_arrival [arrival_at [pin_of $low RESET_B] -scenes $corner -rise_from [get_ports pll_clk] \
        -through [pin_of $low RESET_B] -rise_to [get_pins $gate/C] -path_delay max]
    set to_gate [dict get $gate_insertion $corner]
    # The flag's path is launched at a whole number of ref_clk periods.
    set set_time [expr {fmod([$flag_set data_arrival_time], [get_property [get_clocks ref_clk] period] * 1e-9)}]
    set clear_time [$flag_clear data_arrival_time]
    puts "window $corner ref_clk to allow falling (flag set): [ns $set_time] ns"
    puts "window $corner restart edge to allow rising (flag cleared): [ns $clear_time] ns"
    puts "window $corner restart edge to the leg gate's clock input: [ns $to_gate] ns"
    puts "window $corner ref_clk to the flag's clock pin: [ns [$flag_clock target_clk_delay]] ns"
    puts "window $corner restart edge to the flag's clear pin: [ns $clear_arrival] ns"
    puts [format "window %s delta with a runt on l2_clk: %s to %s ns" $corner \
        [ns [expr {[$flag_clock target_clk_delay] - $clear_arrival}]] \
        [ns [expr {$set_time - $to_gate}]]]

    # Each pin of the flag's net, on the flag's rising and falling edge from a low stop's
    # detector, so that a runt is seen to arrive alike or not.
    puts "=== flag net $corner"
    foreach pin [get_pins -of_objects $flag_net -filter "direction==input"] {
        set name [get_full_name $pin]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        set falling [expr {fmod([arrival_at $pin -scenes $corner -from $low -fall_through $pin -path_delay max], \
            [get_property [get_clocks ref_clk] period] * 1e-9)}]
        set rising [arrival_at $pin -scenes $corner -rise_from [get_ports pll_clk] \
            -through [pin_of $low RESET_B] -rise_through $pin -path_delay max]
        puts [format "flag net %s %s: set %.4f ns, cleared %.4f ns, pulse %+.4f ns against the allow pin's" \
            $corner $name [expr {$falling * 1e9}] [expr {$rising * 1e9}] [expr {($rising - $falling - $clear_time + $set_time) * 1e9}]]
    }

    if {!$sync_on_flag} continue

    # The release of the synchronizer's clear: a low stop restarts on a rise, through the
    # inverter and low_seen[3], and is checked against that rise (removal) and the next
    # (recovery); a high stop restarts on a fall, through high_seen[3], against the next rise.
    puts "=== release $corner"
    foreach name $sync_names {
        set clear [pin_of [dict get $sync_cells $name] RESET_B]
        foreach {stop edge side check through} [list \
                low -rise_from min removal [list -through [get_pins $inverter/Y] -through [pin_of $low RESET_B]] \
                low -rise_from max recovery [list -through [get_pins $inverter/Y] -through [pin_of $low RESET_B]] \
                high -fall_from max recovery [list -through [pin_of [dict get $flag_cells high] RESET_B]]] {
            set end [one_path "$stop stop $check at $name" -scenes $corner $edge [get_ports pll_clk] \
                {*}$through -to $clear -path_delay $side]
            if {![$end is_check]} {
                puts "FAIL  $stop stop at $name: the timer has no $check check there"
                exit 1
            }
            set release [$end data_arrival_time]
            set clock [$end target_clk_arrival]
            set library [$end margin]
            set margin [expr {$side eq "min" ? $release - $clock - $library : $clock - $library - $release}]
            puts [format "release %s %s stop %s at %s: release %s ns, clock %s ns, library %s ns, margin %s ns, with uncertainty %s ns" \
                $corner $stop $check $name [ns $release] [ns $clock] [ns $library] [ns $margin] [ns [$end slack]]]
            report_checks -scenes $corner $edge [get_ports pll_clk] {*}$through -to $clear \
                -path_delay $side -format full_clock_expanded -digits 3
        }
        report_dcalc -scene $corner -from [pin_of [dict get $sync_cells $name] CLK] -to $clear -digits 3
    }
    foreach {stop cell} [list low $low high [dict get $flag_cells high]] {
        report_dcalc -scene $corner -from [pin_of $cell RESET_B] -to [pin_of $cell Q] -digits 3
    }
}
