# Holds setup and hold of the flat tile, partitions by their own netlists, in one mode at one corner.
# Reads TOP_OUT, BANK_OUT, CORNER and MODE, and CASE (a Tcl file, for a test case) from the
# environment, and exits 1 on any miss.

source [file join [file dirname [info script]] flat_timing_views.tcl]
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

# Endpoints are counted by where they lie: in the top, or inside a partition.
proc where {pin} {
    if {[regexp {^(u_bank\d)/} [get_full_name $pin] -> bank]} {
        return $bank
    }
    return top
}

# With FLAT_REPORTS set, the failing endpoints are also written there as reports.
if {[info exists ::env(FLAT_REPORTS)] && $::env(FLAT_REPORTS) ne ""} {
    source [file join [file dirname [info script]] failing_endpoints.tcl]
    write_failing_endpoints $::env(FLAT_REPORTS) $::env(CORNER)
}

set failures 0
foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    set counts [dict create]
    foreach path $paths {
        dict incr counts [where [get_property $path endpoint]]
    }
    set line [format "%s %s %s: worst %.3f ns, total %.3f ns, %d endpoints miss" \
        $check $mode $::env(CORNER) $worst $total [llength $paths]]
    if {[llength $paths]} {
        append line " ([join [lmap {name count} $counts { string cat $name " " $count }] {, }])"
        set first [lindex $paths 0]
        append line [format ", worst from %s to %s" [get_full_name [get_property $first startpoint]] \
            [get_full_name [get_property $first endpoint]]]
        puts "FAIL  $line"
        incr failures
    } else {
        puts "pass  $line"
    }
}
exit [expr {$failures > 0}]
