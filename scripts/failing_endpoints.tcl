# Failing endpoints of a timed session, one worst path each, and their count by side

proc write_failing_endpoints {out corner} {
    file mkdir $out
    set counts [open $out/counts.txt w]
    foreach side {max min} name {setup hold} {
        report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
            -format full -digits 3 > $out/$name.rpt
        set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        puts $counts [format "%s %s %d worst %.3f" $name $corner [llength $paths] [expr {[sta::worst_slack_cmd $side] * 1e9}]]
    }
    close $counts
    set counts [open $out/counts.txt r]
    puts [read $counts]
    close $counts
}
