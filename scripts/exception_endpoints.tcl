# Endpoints under each timing exception of one level in one mode, with their clocks

proc fail_now {what} {
    puts "FAIL  $what"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail_now "$name is not set"
    }
    return $default
}

set project [file dirname [file dirname [file normalize [info script]]]]
set level [setting LEVEL]
set mode [setting MODE]
set out [setting OUT]
set database [setting DB]
set parasitics [setting SPEF]
set extra_sdc [setting CASE none]
array set designs {tile l2_data_tile partition l2_bank}
if {![info exists designs($level)]} {
    fail_now "LEVEL is $level, not tile or partition"
}
set design $designs($level)
# A release whose constraints differ from the released ones names their folder.
set constraints $project/constraints
if {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne ""} {
    set constraints [file normalize $::env(CONSTRAINTS_DIR)]
}
set sdc $constraints/$design/$mode.sdc
set inputs [list $database $parasitics $sdc]
if {$level eq "tile"} {
    set bank_view [setting BANK_LIB]
    lappend inputs $bank_view
}
if {$extra_sdc ne "none"} {
    lappend inputs $extra_sdc
}
foreach file $inputs {
    if {![file readable $file]} {
        fail_now "cannot read $file"
    }
}
file mkdir $out

# views at slow
source $project/flow/lib/common.tcl
set_thread_count 4
if {$level eq "tile"} {
    read_corner_libraries {} {slow}
    read_liberty -corner slow $bank_view
} else {
    read_corner_libraries {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {slow}
}
read_db $database
if {[get_cells -quiet *] eq ""} {
    fail_now "$database holds no cells"
}

# comments of a constraint line
array set file_lines {}
proc lines_of {file} {
    global file_lines
    if {![info exists file_lines($file)]} {
        set channel [open $file r]
        set file_lines($file) [split [read $channel] \n]
        close $channel
    }
    return $file_lines($file)
}

# exception commands, recorded as the SDC calls them
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set mode_commands {set_case_analysis set_disable_timing set_clock_groups}
set exceptions {}
set masters [dict create]

# The timer reads the named file a command at a time, without its line numbers, so a command
# of that file is found by its text; one of a sourced file comes with its own.
set reading ""
set found_lines [dict create]
proc record {command arguments frame} {
    global exceptions reading found_lines
    if {[dict exists $frame file] && [dict exists $frame line]} {
        set file [dict get $frame file]
        set line [dict get $frame line]
    } elseif {[dict exists $frame cmd] && $reading ne ""} {
        set file $reading
        set text [string trim [lindex [split [dict get $frame cmd] \n] 0]]
        set line 0
        set number 0
        foreach candidate [lines_of $file] {
            incr number
            if {[string trim $candidate] eq $text && ![dict exists $found_lines $file:$number]} {
                set line $number
                break
            }
        }
        if {$line == 0} {
            fail_now "cannot parse $command $arguments: its line is not found in $file"
        }
        dict set found_lines $file:$line 1
    } else {
        fail_now "cannot parse $command $arguments: not called from a constraint file line"
    }
    lappend exceptions [dict create command $command arguments $arguments file $file line $line]
    if {[catch {uplevel #0 [list ::sdc_$command {*}$arguments]} message]} {
        fail_now "[file tail $file]:$line: cannot parse $command ($message)"
    }
}

foreach command [concat $path_commands $mode_commands] {
    rename ::$command ::sdc_$command
    proc ::$command {args} "record $command \$args \[info frame -1\]"
}

rename ::create_generated_clock ::sdc_create_generated_clock
proc ::create_generated_clock {args} {
    global masters
    set name ""
    set master ""
    for {set at 0} {$at < [llength $args]} {incr at} {
        switch -- [lindex $args $at] {
            -name { set name [lindex $args [incr at]] }
            -master_clock { set master [lindex $args [incr at]] }
        }
    }
    if {$name eq "" || $master eq ""} {
        fail_now "generated clock without -name and -master_clock: $args"
    }
    dict set masters $name [get_full_name [get_clocks $master]]
    uplevel #0 [list ::sdc_create_generated_clock {*}$args]
}

set ::clock_tree_built 1
set reading [file normalize $sdc]
read_sdc $sdc
if {$extra_sdc ne "none"} {
    puts "case: $extra_sdc"
    set reading [file normalize $extra_sdc]
    read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]
read_spef $parasitics

# source clock of a clock, through generated clocks
proc root {clock} {
    global masters
    set seen {}
    while {[dict exists $masters $clock] && $clock ni $seen} {
        lappend seen $clock
        set clock [dict get $masters $clock]
    }
    return $clock
}

# The SDC's arguments as objects: a name that no clock, port, pin or cell takes stays unparsed.
proc objects {items} {
    set found {}
    foreach item $items {
        if {[regexp {_p_(Pin|Instance|Port|Clock|Net|Term)$} $item]} {
            lappend found $item
            continue
        }
        set match {}
        foreach finder {get_clocks get_ports get_pins get_cells} {
            set match [$finder -quiet $item]
            if {$match ne ""} break
        }
        if {$match eq ""} {
            return -code error "no object is named $item"
        }
        lappend found {*}$match
    }
    return $found
}

proc object_kind {object} {
    regexp {_p_([A-Za-z]+)$} $object -> kind
    return $kind
}

proc parse {exception} {
    set command [dict get $exception command]
    set arguments [dict get $exception arguments]
    set flags {}
    set from {}
    set throughs {}
    set to {}
    set value ""
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        switch -regexp -- $word {
            {^-(setup|hold|rise|fall|start|end|ignore_clock_latency|reset_path)$} {
                lappend flags [string range $word 1 end]
            }
            {^-(rise_|fall_)?(from|to|through)$} {
                set found [objects [lindex $arguments [incr at]]]
                if {$found eq ""} {
                    return -code error "$word names no object"
                }
                switch -glob -- $word {
                    *from { lappend from {*}$found }
                    *to { lappend to {*}$found }
                    default { lappend throughs $found }
                }
            }
            {^-comment$} { incr at }
            {^-} { return -code error "option $word" }
            default {
                if {$value ne ""} {
                    return -code error "second value $word"
                }
                set value $word
            }
        }
    }
    switch $command {
        set_max_delay { set sides max }
        set_min_delay { set sides min }
        set_false_path {
            set sides {}
            if {"setup" in $flags || "hold" ni $flags} { lappend sides max }
            if {"hold" in $flags || "setup" ni $flags} { lappend sides min }
        }
        set_multicycle_path {
            set sides [expr {"hold" in $flags ? "min" : "max min"}]
        }
    }
    if {$command in {set_max_delay set_min_delay set_multicycle_path} && ![string is double -strict $value]} {
        return -code error "no number"
    }
    if {$command eq "set_false_path" && $value ne ""} {
        return -code error "stray value $value"
    }
    if {$from eq "" && $throughs eq "" && $to eq ""} {
        return -code error "no -from, -through or -to"
    }
    dict create sides $sides from $from throughs $throughs to $to value $value flags $flags
}

# The comment block right above a line (its first line number and text), else one right after.
proc comment_block {file line} {
    set lines [lines_of $file]
    set text {}
    set first $line
    for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
        set words [string trim [lindex $lines $at]]
        if {[string index $words 0] ne "#"} break
        set text [linsert $text 0 [string trim [string range $words 1 end]]]
        set first [expr {$at + 1}]
    }
    set own [lindex $lines [expr {$line - 1}]]
    if {[regexp {;\s*#\s*(.*)$} $own -> trailing]} {
        lappend text $trailing
    }
    # a bare section label heading the block is not part of the reason
    if {[llength $text] > 1 && [llength [regexp -all -inline {\S+} [lindex $text 0]]] <= 5
        && ![string match {*.} [lindex $text 0]]} {
        set text [lrange $text 1 end]
        incr first
    }
    if {$text eq ""} {
        for {set at $line} {$at < [llength $lines]} {incr at} {
            set words [string trim [lindex $lines $at]]
            if {[string index $words 0] ne "#"} break
            lappend text [string trim [string range $words 1 end]]
        }
        set first [expr {$line + 1}]
    }
    list $first [join $text " "]
}

# A reason that begins "Same reason as above" is read from the nearest block above that does not.
proc reason {file line} {
    lassign [comment_block $file $line] first text
    set written $text
    while {[regexp -nocase {^same reason as above} $text] && $first > 1} {
        set lines [lines_of $file]
        set at [expr {$first - 1}]
        while {$at > 0 && [string index [string trim [lindex $lines [expr {$at - 1}]]] 0] ne "#"} {
            incr at -1
        }
        if {$at == 0} break
        lassign [comment_block $file [expr {$at + 1}]] first text
    }
    list $written $text
}

# A proof or assertion is named in the comment as "proof: PATH [NAME]" or "assertion: PATH NAME",
# where PATH is a file of the project and NAME occurs in it.
proc proof {file line} {
    global project
    lassign [comment_block $file $line] first text
    if {![regexp {(proof|assertion):\s*(\S+)(?:\s+(\S+))?} $text -> kind path name]} {
        return ""
    }
    set path [string trimright $path .,]
    set name [string trimright $name .,]
    if {![file readable $project/$path]} {
        return [list missing "$kind $path: no such file"]
    }
    if {$name ne ""} {
        set channel [open $project/$path r]
        set body [read $channel]
        close $channel
        if {[string first $name $body] < 0} {
            return [list missing "$kind $path $name: the name is not in the file"]
        }
    }
    return [list named [string trim "$kind $path $name"]]
}

# paths of one side, worst per endpoint and capture clock, split by launch clock
proc clock_name {clock} {
    expr {$clock eq "" ? "none" : [get_full_name $clock]}
}

proc launch_queries {from} {
    set clocks {}
    set others {}
    foreach object $from {
        if {[object_kind $object] eq "Clock"} {
            lappend clocks $object
        } else {
            lappend others $object
        }
    }
    set queries {}
    foreach clock $clocks {
        lappend queries [list [get_full_name $clock] [list -from $clock] 0]
    }
    if {$from ne "" && $others eq ""} {
        return $queries
    }
    set starts {}
    foreach object $others {
        if {[object_kind $object] eq "Instance"} {
            lappend starts {*}[get_pins -quiet -of_objects $object -filter "direction == output"]
        } else {
            lappend starts $object
        }
    }
    foreach clock [all_clocks] {
        set query [list -from $clock]
        if {$others ne ""} {
            lappend query -through $starts
        }
        lappend queries [list [get_full_name $clock] $query 0]
    }
    lappend queries [list none [list -from [expr {$others eq "" ? [all_inputs] : $others}]] 1]
    return $queries
}

proc side_groups {side from throughs to} {
    set groups [dict create]
    set rest {}
    foreach through $throughs {
        lappend rest -through $through
    }
    if {$to ne ""} {
        lappend rest -to $to
    }
    foreach query [launch_queries $from] {
        lassign $query launch_class arguments unclocked_only
        set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            {*}$arguments {*}$rest]
        foreach end $ends {
            set launch [clock_name [get_property $end startpoint_clock]]
            if {$unclocked_only && $launch ne "none"} continue
            set capture [clock_name [get_property $end endpoint_clock]]
            dict set groups "[get_full_name [get_property $end endpoint]] $side $launch $capture" \
                [get_property $end slack]
        }
    }
    return $groups
}

proc reapply {exception} {
    uplevel #0 [list ::sdc_[dict get $exception command] {*}[dict get $exception arguments]]
}

# Every path exception taken out, which the timer's own constraint listing must then confirm
proc clear_path_exceptions {} {
    global exceptions parsed out
    dict for {index spec} $parsed {
        if {[dict get [lindex $exceptions $index] command] ni $::path_commands} continue
        set points {}
        if {[dict get $spec from] ne ""} { lappend points -from [dict get $spec from] }
        foreach through [dict get $spec throughs] { lappend points -through $through }
        if {[dict get $spec to] ne ""} { lappend points -to [dict get $spec to] }
        unset_path_exceptions {*}$points
    }
    write_sdc $out/cleared.sdc
    set channel [open $out/cleared.sdc r]
    set left [regexp -all -line {^set_(false_path|multicycle_path|max_delay|min_delay)} [read $channel]]
    close $channel
    if {$left > 0} {
        fail_now "$left path exceptions are left after lifting them all"
    }
}

# The paths that a path exception's points select, on both sides. A bound is read as it
# stands, since it may be all that times an unclocked start. For a false or multicycle path
# every path exception is lifted and the others put back, so that one merged with it in the
# timer goes back alone, and it is restored after.
proc path_exception_groups {index} {
    global exceptions parsed
    set exception [lindex $exceptions $index]
    set spec [dict get $parsed $index]
    set lifted [expr {[dict get $exception command] in {set_false_path set_multicycle_path}}]
    if {$lifted} {
        clear_path_exceptions
        dict for {other other_spec} $parsed {
            if {$other != $index && [dict get [lindex $exceptions $other] command] in $::path_commands} {
                reapply [lindex $exceptions $other]
            }
        }
    }
    set groups [dict merge \
        [side_groups max [dict get $spec from] [dict get $spec throughs] [dict get $spec to]] \
        [side_groups min [dict get $spec from] [dict get $spec throughs] [dict get $spec to]]]
    if {$lifted} {
        reapply $exception
    }
    return $groups
}

proc all_groups {} {
    dict merge [side_groups max {} {} {}] [side_groups min {} {} {}]
}

# A case value reaches the endpoints and clock pins in the fanout of its pins, whatever their
# values. It hides the endpoint, side and clock pairs that appear once it is lifted, and moves
# those whose worst slack changes by more than a picosecond.
proc case_groups {index baseline} {
    global exceptions
    set arguments [dict get [lindex $exceptions $index] arguments]
    if {[llength $arguments] != 2 || [lindex $arguments 0] ni {0 1 zero one rising falling}} {
        return -code error "case value $arguments"
    }
    set pins [objects [lindex $arguments 1]]
    set reach [get_fanout -from $pins -endpoints_only -trace_arcs all]
    unset_case_analysis $pins
    set lifted [all_groups]
    reapply [lindex $exceptions $index]
    set hidden [dict create]
    set moved [dict create]
    dict for {key slack} $lifted {
        if {![dict exists $baseline $key]} {
            dict set hidden $key $slack
        } elseif {abs($slack - [dict get $baseline $key]) > 1e-3} {
            dict set moved [lindex $key 0] 1
        }
    }
    list $hidden $moved [lmap pin $reach { get_full_name $pin }]
}

# D pins whose flop takes its scan input in this mode, which the case values show
proc scan_masked {endpoints} {
    set count 0
    foreach endpoint $endpoints {
        if {![regexp {/D$} $endpoint]} continue
        set enable [get_pins -quiet [string range $endpoint 0 end-1]SCE]
        if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "1"} {
            incr count
        }
    }
    return $count
}

# endpoint name patterns: buses and numbered copies folded, synthesis suffixes dropped
proc pattern {name} {
    regsub -all {\$_[A-Za-z0-9_]*} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub -all {u_bank[0-9]} $name {u_bank*} name
    regsub -all {_[0-9]+(/|$)} $name {_*\1} name
    return $name
}

proc instance {name} {
    if {[regexp {^([^./]+)[./]} [pattern $name] -> head]} {
        return $head
    }
    return "ports"
}

# The timer's precedence between path exceptions of one kind: named pins or cells before
# clocks, and the start before the end.
proc named_objects {objects} {
    foreach object $objects {
        if {[object_kind $object] ne "Clock"} {
            return 1
        }
    }
    return 0
}

proc clock_objects {objects} {
    expr {[llength $objects] > 0 && ![named_objects $objects]}
}

proc precedence {spec} {
    set score 0
    if {[named_objects [dict get $spec from]]} { incr score 64 }
    if {[dict get $spec throughs] ne ""} { incr score 32 }
    if {[named_objects [dict get $spec to]]} { incr score 16 }
    if {[clock_objects [dict get $spec from]]} { incr score 8 }
    if {[clock_objects [dict get $spec to]]} { incr score 4 }
    return $score
}

# The pins a path exception ends at, where the layout ties every one of them to a constant
proc tied_ends {spec} {
    set pins {}
    foreach object [dict get $spec to] {
        if {[object_kind $object] ne "Pin"} {
            return {}
        }
        set value [sta::pin_sim_logic_value $object]
        if {$value ni {0 1}} {
            return {}
        }
        lappend pins "[get_full_name $object] at $value"
    }
    return $pins
}

# parse
set parsed [dict create]
set failures 0
set index 0
foreach exception $exceptions {
    set command [dict get $exception command]
    set where "[file tail [dict get $exception file]]:[dict get $exception line]"
    set own [string trim [lindex [lines_of [dict get $exception file]] [expr {[dict get $exception line] - 1}]]]
    if {[lindex [split $own] 0] ne $command} {
        puts "FAIL  $where: cannot parse, the line does not begin with $command"
        incr failures
    } elseif {$command in $::path_commands} {
        if {[catch {parse $exception} spec]} {
            puts "FAIL  $where: cannot parse $command ($spec)"
            incr failures
        } else {
            dict set parsed $index $spec
        }
    } elseif {$command eq "set_case_analysis"} {
        dict set parsed $index [dict create sides {max min}]
    } else {
        puts "FAIL  $where: cannot parse $command, which this check does not read"
        incr failures
    }
    incr index
}
puts "[llength $exceptions] exception lines in $mode, [dict size $parsed] parsed"

# timed endpoints as the SDC stands
set timed [dict create]
set timed_list [open $out/timed.txt w]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $end endpoint]]
        if {$side eq "max"} {
            dict set timed $name 1
        }
        puts $timed_list "$side\t$name"
    }
}
close $timed_list

# coverage
set baseline [all_groups]

# A path that the points of two lines of one kind both select is governed by the more specific
# line, so it is listed there and not under the other.
set line_groups [dict create]
dict for {index spec} $parsed {
    set exception [lindex $exceptions $index]
    if {[dict get $exception command] in $::path_commands} {
        dict set line_groups $index [path_exception_groups $index]
    }
}
set governed_by [dict create]
dict for {index groups} $line_groups {
    set exception [lindex $exceptions $index]
    set kind [list [dict get $exception command] [lsort [dict get $parsed $index flags]]]
    set rank [precedence [dict get $parsed $index]]
    dict for {other other_groups} $line_groups {
        set other_exception [lindex $exceptions $other]
        if {$other == $index
            || [list [dict get $other_exception command] [lsort [dict get $parsed $other flags]]] ne $kind
            || [precedence [dict get $parsed $other]] <= $rank} continue
        dict for {key slack} $groups {
            if {[dict exists $other_groups $key]} {
                dict set governed_by $index $key $other
            }
        }
    }
}
set report [open $out/exceptions.txt w]
set listing [open $out/endpoints.txt w]
set hidden_by_case [open $out/case_hidden.txt w]
set table [open $out/table.rst w]
set excepted [dict create]
set line_sum 0
puts $report "$level $mode: $database, $parasitics, slow corner"
puts $report "timed endpoints: [dict size $timed]"
puts $table ".. list-table::\n   :header-rows: 1\n   :widths: 10 22 22 8 16 22\n"
puts $table "   * - Line\n     - Exception\n     - Endpoints covered\n     - Count\n     - Launch to capture\n     - Reason, and proof or test within one clock"
set last_reason ""
dict for {index spec} $parsed {
    set exception [lindex $exceptions $index]
    set command [dict get $exception command]
    set file [dict get $exception file]
    set line [dict get $exception line]
    set where "[file tail $file]:$line"
    set text [string trim [lindex [lines_of $file] [expr {$line - 1}]]]
    if {$command eq "set_case_analysis"} {
        if {[catch {case_groups $index $baseline} result]} {
            puts "FAIL  $where: cannot parse $command ($result)"
            incr failures
            continue
        }
        lassign $result groups moved reach
        set hiding {max min}
    } else {
        set groups [dict get $line_groups $index]
        set elsewhere [dict create]
        if {[dict exists $governed_by $index]} {
            dict for {key other} [dict get $governed_by $index] {
                set groups [dict remove $groups $key]
                set other_exception [lindex $exceptions $other]
                dict set elsewhere "[file tail [dict get $other_exception file]]:[dict get $other_exception line]" \
                    [lindex $key 0] 1
            }
        }
        set moved {}
        set reach {}
        set hiding [dict get $spec sides]
    }
    lassign [reason $file $line] written reason_text
    set named [proof $file $line]

    # endpoints, and groups by side and clock pair
    set endpoints [dict create]
    set pairs [dict create]
    dict for {key slack} $groups {
        lassign $key endpoint side launch capture
        dict set endpoints $endpoint 1
        dict lappend pairs "$side $launch $capture" $endpoint
    }
    set hidden_count [dict size $endpoints]
    set moved_count 0
    foreach endpoint [dict keys $moved] {
        if {![dict exists $endpoints $endpoint]} {
            incr moved_count
        }
    }
    if {$command eq "set_case_analysis"} {
        set covered $reach
    } else {
        set covered [dict keys $endpoints]
        foreach endpoint $covered {
            dict set excepted $endpoint 1
        }
        incr line_sum [llength $covered]
    }
    set count [llength $covered]

    puts $report "\nexception $where: $text"
    puts $report "  reason: $written"
    if {$reason_text ne $written} {
        puts $report "  reason above: $reason_text"
    }
    if {$command eq "set_case_analysis"} {
        puts $report "  endpoints and clock pins reached: $count; lifting the value adds a clock pair at $hidden_count endpoints and changes the slack at $moved_count more"
        foreach pin $reach {
            puts $listing "$where\treach\t\t\t$pin"
        }
        foreach endpoint [dict keys $moved] {
            puts $listing "$where\tmoved\t\t\t$endpoint"
        }
    } else {
        puts $report "  endpoints: $count"
        dict for {other members} $elsewhere {
            puts $report "  under the more specific $other instead: [dict size $members] ([join [dict keys $members] {, }])"
        }
    }
    set same_clock {}
    set same_count 0
    set masked_count 0
    dict for {pair members} $pairs {
        lassign $pair side launch capture
        set members [lsort -unique $members]
        set same [expr {$launch ne "none" && $capture ne "none" && [root $launch] eq [root $capture]
            && $side in $hiding}]
        puts $report [format "  %-4s %-14s -> %-14s %6d %s" $side $launch $capture [llength $members] \
            [expr {$same ? "same clock" : ""}]]
        set patterns [dict create]
        foreach member $members {
            dict incr patterns [pattern $member]
        }
        dict for {name number} $patterns {
            puts $report [format "         %6d  %s" $number $name]
        }
        if {$same} {
            lappend same_clock "$side $launch to $capture ([llength $members])"
            set masked [scan_masked $members]
            incr same_count [llength $members]
            incr masked_count $masked
            if {$masked > 0} {
                puts $report "         $masked of [llength $members] are D pins of scan flops with the scan enable held at 1"
            }
        }
        foreach member $members {
            puts $listing "$where\t$side\t$launch\t$capture\t$member"
            if {$same && $command eq "set_case_analysis"} {
                puts $hidden_by_case "$where\t$side\t$launch\t$capture\t$member"
            }
        }
    }

    # verdict
    set tied {}
    if {$count == 0 && $command in $::path_commands} {
        set tied [tied_ends $spec]
    }
    if {$tied ne ""} {
        puts "pass  $where: $command matches nothing, since this layout ties every pin it ends at ([join $tied {, }])"
        set status "Matches nothing here, since this layout ties every pin it ends at."
    } elseif {$count == 0} {
        puts "FAIL  $where: $command matches no endpoint in $mode"
        incr failures
        set status "Matches nothing in this mode."
    } elseif {$same_clock eq ""} {
        puts "pass  $where: $command, $count endpoints"
        set status ""
    } elseif {$command eq "set_case_analysis"} {
        puts "pass  $where: $command, $count endpoints, hides within one clock [join $same_clock {, }]"
        set status "A mode value. Lifted, it adds [join $same_clock {, }] within one clock."
    } elseif {$named eq ""} {
        puts "FAIL  $where: $command hides paths within one clock, [join $same_clock {, }], and names no proof or assertion"
        incr failures
        set status "Within one clock ([join $same_clock {, }]) with no proof or assertion named."
        if {$masked_count > 0} {
            append status " Of these, $masked_count of $same_count are D pins of scan flops with the scan enable held at 1."
        }
    } elseif {[lindex $named 0] eq "missing"} {
        puts "FAIL  $where: $command hides paths within one clock, and [lindex $named 1]"
        incr failures
        set status "Within one clock, but [lindex $named 1]."
    } else {
        puts "pass  $where: $command, $count endpoints, within one clock under [lindex $named 1]"
        set status "Within one clock, under [lindex $named 1]."
    }
    puts $report "  verdict: [expr {$status eq "" ? "pass" : $status}]"

    # table row
    set instances [dict create]
    foreach endpoint $covered {
        dict incr instances [instance $endpoint]
    }
    set instances [lsort -stride 2 -integer -index 1 -decreasing $instances]
    set shown [lmap {name number} [lrange $instances 0 11] { string cat "``$name`` $number" }]
    if {[llength $instances] > 12} {
        lappend shown "[expr {[llength $instances] / 2 - 6}] more groups"
    }
    set clock_pairs {}
    dict for {pair members} $pairs {
        lassign $pair side launch capture
        if {$side in $hiding} {
            lappend clock_pairs "$launch to $capture"
        }
    }
    set clock_pairs [join [lsort -unique $clock_pairs] {, }]
    if {$clock_pairs eq ""} {
        set clock_pairs [dict get {min "no hold check on these paths" max "no setup check on these paths"
            {max min} "none hidden"} $hiding]
    }
    if {$command eq "set_case_analysis"} {
        set count_text "$count reached, $hidden_count hidden, $moved_count moved"
    } else {
        set count_text $count
    }
    set reason_cell $reason_text
    if {$reason_text eq $last_reason} {
        set reason_cell [expr {[string equal -nocase $written "Same reason as above."] ? "As above." : $written}]
    }
    set last_reason $reason_text
    puts $table "   * - $where\n     - ``$text``\n     - [join $shown {, }]\n     - $count_text"
    puts $table "     - $clock_pairs\n     - [string trim "$reason_cell $status"]"
}
close $listing
close $hidden_by_case
close $table
set summary "[dict size $excepted] of [dict size $timed] timed endpoints under a path exception, $line_sum summed over the lines"
puts $report "\n$summary"
close $report
puts "$level $mode: $summary"
puts "report $out/exceptions.txt"
exit [expr {$failures > 0}]
