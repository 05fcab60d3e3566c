# Worst slack in ns of the paths that the arguments select, or "none" where no path is timed.
proc worst_slack {side args} {
    set worst none
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "none"} {
        return none
    }
    format %.4f $worst
}
