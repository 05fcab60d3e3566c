# Holds the flat tile's core clock insertion and skew, at slow with the SDC's derates, to its limits.
# Reads TOP_OUT, BANK_OUT and MODE (full times the pll_clk leg, safe the ref_clk leg), and CASE
# (a Tcl file, for a test case) from the environment, and exits 1 on any miss.

set ::env(CORNER) slow
source [file join [file dirname [info script]] flat_timing_views.tcl]
source $project/flow/l2_data_tile/config.tcl
if {![info exists ::env(MODE)] || $::env(MODE) eq ""} {
    fail_now "MODE is not set"
}
set mode $::env(MODE)
read_mode $mode
check_annotation
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
}

# limits
set tile_insertion_limit 5.1
set partition_insertion_limit 2.7
set tile_skew_limit 0.7
set partition_skew_limit 0.5
set partition_skew_goal 0.35
set pin_window_limit 0.1

set clocks [get_clocks -quiet *_core]
if {[llength $clocks] != 1} {
    fail_now "[llength $clocks] core clocks in mode $mode, one expected"
}
set clock_name [get_full_name $clocks]

# Rising-edge arrival of the core clock at a pin, early and late, in ns.
proc arrival {pin} {
    global clock_name
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock_name ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail_now "no rising arrival of $clock_name at [get_full_name $pin]"
    }
    list $early $late
}

set failures 0
proc verdict {holds what} {
    global failures
    if {$holds} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr failures
    }
}

# sinks
# Every register clock pin on the core clock, SRAM clock pins included, by where it lies.
set groups [dict create top {}]
foreach bank $bank_instances {
    dict set groups $bank {}
}
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    set group top
    regexp {^(u_bank\d)/} $name -> group
    dict lappend groups $group [arrival $pin]
}
dict for {group sinks} $groups {
    if {[llength $sinks] == 0} {
        fail_now "no registers of $clock_name in $group"
    }
}

proc span {sinks} {
    set early [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 0 }]]
    set late [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 1 }]]
    list $early $late
}

# The path up to a common pin is shared by both registers of a pair, so its own derate
# spread is not skew.
proc shared_spread {pin} {
    lassign [arrival $pin] early late
    expr {$late - $early}
}

# insertion
set all_sinks [concat {*}[dict values $groups]]
lassign [span $all_sinks] tile_early tile_late
verdict [expr {$tile_late <= $tile_insertion_limit}] \
    [format "tile insertion of %s from its port: %.3f ns, limit %.1f" $clock_name $tile_late $tile_insertion_limit]
set pin_arrivals {}
foreach bank $bank_instances {
    set clock_pin [get_pins $bank/$bank_clock_pin]
    lassign [arrival $clock_pin] pin_early pin_late
    lappend pin_arrivals $pin_late
    lassign [span [dict get $groups $bank]] early late
    verdict [expr {$late - $pin_late <= $partition_insertion_limit}] \
        [format "%s insertion from its clock pin: %.3f ns (pin at %.3f), limit %.1f" $bank \
            [expr {$late - $pin_late}] $pin_late $partition_insertion_limit]
    set skew [expr {$late - $early - ($pin_late - $pin_early)}]
    verdict [expr {$skew <= $partition_skew_limit}] \
        [format "%s skew: %.3f ns over %d sinks, limit %.1f (goal %.2f)" $bank $skew \
            [llength [dict get $groups $bank]] $partition_skew_limit $partition_skew_goal]
}

# partition pins and l2_clk
lappend pin_arrivals [lindex [arrival [get_pins $l2_clock_buffer/X]] 1]
set window [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
verdict [expr {$window <= $pin_window_limit}] \
    [format "partition clock pins and l2_clk within %.3f ns (%s), limit %.1f" $window \
        [join [lmap value $pin_arrivals { format %.3f $value }] " "] $pin_window_limit]

# skew
# Across the tile every pair shares the path to the clock controller's output. Banks 0 and 3,
# the pair farthest apart, also share the trunk to the corner buffer.
set root [get_pins $core_clock_driver/X]
set tile_skew [expr {$tile_late - $tile_early - [shared_spread $root]}]
set ranges {}
dict for {group sinks} $groups {
    lassign [span $sinks] early late
    lappend ranges [format "%s %.3f to %.3f" $group $early $late]
}
verdict [expr {$tile_skew <= $tile_skew_limit}] \
    [format "tile skew: %.3f ns over %d sinks, limit %.1f (early to late arrivals: %s; %.3f ns shared)" \
        $tile_skew [llength $all_sinks] $tile_skew_limit [join $ranges ", "] [shared_spread $root]]
set corner_buffer [get_cells -quiet clock_corner*]
if {[llength $corner_buffer] != 1} {
    fail_now "[llength $corner_buffer] corner buffers of the clock trunk found, one expected"
}
lassign [span [concat [dict get $groups u_bank0] [dict get $groups u_bank3]]] pair_early pair_late
set pair_skew [expr {$pair_late - $pair_early - [shared_spread [get_pins [get_full_name $corner_buffer]/X]]}]
verdict [expr {$pair_skew <= $tile_skew_limit}] \
    [format "skew between banks 0 and 3: %.3f ns, limit %.1f" $pair_skew $tile_skew_limit]

exit [expr {$failures > 0}]
