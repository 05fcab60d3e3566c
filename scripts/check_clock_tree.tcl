# Holds a partition's clock insertion and skew at slow, with the SDC's derates, to its limits.
# Reads LEF_FILES, LIB_FILES, DEF, SDC, FLOW_CONFIG and SPEF from the environment; exits 1 on any miss.

proc fail_now {what} {
    puts "FAIL  $what"
    exit 1
}

foreach variable {LEF_FILES LIB_FILES DEF SDC FLOW_CONFIG} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail_now "$variable is not set"
    }
}
set inputs [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(DEF) $::env(SDC) $::env(FLOW_CONFIG)]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    lappend inputs $::env(SPEF)
}
foreach file $inputs {
    if {![file readable $file]} {
        fail_now "cannot read $file"
    }
}

source [file dirname [file dirname [info script]]]/flow/lib/common.tcl
source $::env(FLOW_CONFIG)
foreach {variable name} {INSERTION_LIMIT insertion_limit SKEW_LIMIT skew_limit SKEW_GOAL skew_goal} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set $name $::env($variable)
    }
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
define_corners slow
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    set_wire_values
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# rising-edge arrival at a pin, early and late, in ns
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


set clocks [all_clocks]
if {[llength $clocks] != 1} {
    fail_now "[llength $clocks] clocks in [file tail $::env(SDC)], one expected"
}
set clock_name [get_full_name [lindex $clocks 0]]
set block [ord::get_db_block]
set clock_port [$block findBTerm [get_full_name [lindex [get_property [lindex $clocks 0] sources] 0]]]
if {$clock_port eq "NULL"} {
    fail_now "the clock $clock_name has no port"
}

# sinks
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] 1
}
if {[dict size $sinks] == 0} {
    fail_now "no register clock pins"
}

# Walks the clock network from the port. Each driver on the way is a node whose early and late
# arrival give the pessimism that two sinks below it share.
set root [lindex [arrival [get_ports [$clock_port getName]]] 1]
set nodes [dict create]
set parent_of [dict create]
set stack [list [list [$clock_port getNet] port]]
set seen [dict create]
while {[llength $stack]} {
    set stack [lassign $stack entry]
    lassign $entry net node
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[dict exists $sinks $name]} {
            dict set parent_of $name $node
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set driver [string map {\\ ""} "[$inst getName]/[[$output getMTerm] getName]"]
            dict set parent_of $driver $node
            dict set nodes $driver 1
            lappend stack [list [$output getNet] $driver]
        }
    }
}

# arrivals
set times [dict create port [list $root $root]]
dict for {name -} $nodes {
    if {[catch {arrival [get_pins $name]} pair]} {
        # a cell that the clock passes without a rising edge (such as an inverter) still counts
        # as a branch point, with no pessimism removed below it
        set pair {0.0 0.0}
    }
    dict set times $name $pair
}
set reached 0
set insertion -1.0
set deepest ""
dict for {name -} $sinks {
    if {![dict exists $parent_of $name]} {
        puts "FAIL  $name is not reached from [$clock_port getName] through buffers"
        continue
    }
    incr reached
    dict set times $name [arrival [get_pins $name]]
    set late [expr {[lindex [dict get $times $name] 1] - $root}]
    if {$late > $insertion} {
        set insertion $late
        set deepest $name
    }
}
if {$reached != [dict size $sinks]} {
    fail_now "[expr {[dict size $sinks] - $reached}] of [dict size $sinks] sinks are off the tree"
}

# Skew between two sinks is the late arrival of one less the early arrival of the other, less
# the pessimism on the path they share. For each node the sinks below each of its children are
# summed up, and the worst pair that meets there is taken.
proc credit {node} {
    global times
    lassign [dict get $times $node] early late
    expr {max(0.0, $late - $early)}
}
set children [dict create]
dict for {child parent} $parent_of {
    dict lappend children $parent $child
}
proc extremes {node} {
    global children times sinks skew pair
    if {[dict exists $sinks $node]} {
        lassign [dict get $times $node] early late
        return [list $late $node $early $node]
    }
    set below {}
    if {[dict exists $children $node]} {
        foreach child [dict get $children $node] {
            set entry [extremes $child]
            if {[llength $entry]} {
                lappend below $entry
            }
        }
    }
    if {![llength $below]} {
        return {}
    }
    set shared [credit $node]
    set count [llength $below]
    for {set a 0} {$a < $count} {incr a} {
        for {set b 0} {$b < $count} {incr b} {
            if {$a == $b} continue
            lassign [lindex $below $a] late launch
            lassign [lindex $below $b] - - early capture
            set value [expr {$late - $early - $shared}]
            if {$value > $skew} {
                set skew $value
                set pair [list $launch $capture]
            }
        }
    }
    set best [lindex $below 0]
    foreach entry [lrange $below 1 end] {
        if {[lindex $entry 0] > [lindex $best 0]} {
            lset best 0 [lindex $entry 0]
            lset best 1 [lindex $entry 1]
        }
        if {[lindex $entry 2] < [lindex $best 2]} {
            lset best 2 [lindex $entry 2]
            lset best 3 [lindex $entry 3]
        }
    }
    return $best
}
set skew 0.0
set pair {}
interp recursionlimit {} 10000
lassign [extremes port] latest - earliest -
set spread [expr {$latest - $earliest}]

# SRAMs against the registers that take their data
set stage_c {}
dict for {name -} $sinks {
    if {[string match stage_c_* $name]} {
        lappend stage_c [lindex [dict get $times $name] 1]
    }
}
puts "clock $clock_name from port [$clock_port getName], [dict size $sinks] sinks, slow corner, parasitics $parasitics"
if {[llength $stage_c]} {
    set mean [expr {[tcl::mathop::+ {*}$stage_c] / [llength $stage_c] - $root}]
    puts [format "stage-C registers: %d, late arrival %.3f to %.3f ns, mean %.3f ns" [llength $stage_c] \
        [expr {[tcl::mathfunc::min {*}$stage_c] - $root}] [expr {[tcl::mathfunc::max {*}$stage_c] - $root}] $mean]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[dict exists $sinks $name]} {
                set late [expr {[lindex [dict get $times $name] 1] - $root}]
                puts [format "SRAM %s: late arrival %.3f ns, %+.3f ns from the stage-C mean" $name $late [expr {$late - $mean}]]
            }
        }
    }
}

set failed 0
proc judge {value limit what} {
    global failed
    if {$value <= $limit} {
        puts [format "pass  %s %.3f ns, limit %.3f ns" $what $value $limit]
    } else {
        puts [format "FAIL  %s %.3f ns, over the limit of %.3f ns" $what $value $limit]
        set failed 1
    }
}
puts "latest sink $deepest"
puts "worst pair [lindex $pair 0] late against [lindex $pair 1] early"
puts [format "arrival spread without pessimism removal %.3f ns" $spread]
judge $insertion $insertion_limit "insertion"
judge $skew $skew_limit "skew with OCV"
judge $skew $skew_goal "skew with OCV against the goal"
exit $failed
