# Worst setup and hold slack of one level in one mode at one corner, with the given constraints.
# With REFERENCE, the figures must agree with those written there within 1 ps.

source [file join [file dirname [info script]] session.tcl]

read_constraints $::env(SDC) $::env(SPEF)
set figures [dict create setup [worst_slack max] hold [worst_slack min]]

# bank ports of the tile, for the model check
if {$level eq "l2_data_tile"} {
    set inputs [get_ports -filter "direction == input" bank*]
    set outputs [get_ports -filter "direction == output" bank*]
    dict set figures input_setup [worst_slack max -from $inputs]
    dict set figures input_hold [worst_slack min -from $inputs]
    dict set figures output_setup [worst_slack max -to $outputs]
    dict set figures output_hold [worst_slack min -to $outputs]
}

set channel [open $::env(OUT) w]
dict for {name value} $figures {
    puts $channel "$name $value"
}
close $channel

if {![info exists ::env(REFERENCE)]} {
    puts "$level $::env(MODE) $corner: setup [dict get $figures setup] ns, hold [dict get $figures hold] ns"
    exit
}
set channel [open $::env(REFERENCE) r]
set reference [dict create {*}[read $channel]]
close $channel
set failed 0
foreach name {setup hold} {
    set ours [dict get $figures $name]
    set theirs [dict get $reference $name]
    if {$ours eq "none" || $theirs eq "none" || abs($ours - $theirs) > 0.001} {
        set verdict FAIL
        set failed 1
    } else {
        set verdict pass
    }
    puts [format "%-4s %s %s %s %s: written %s ns, source %s ns" $verdict $level $::env(MODE) $corner $name $ours $theirs]
}
if {$failed} {
    exit 1
}
