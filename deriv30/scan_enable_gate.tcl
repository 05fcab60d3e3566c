# Scan enable of the top's layout: scan_en must reach nothing but its test_mode gate, and the
# gate's output every scan flop's enable and every partition's scan_en pin, through buffers

set failures 0
proc pass {what} {
    puts "pass  $what"
}
proc fail {what} {
    global failures
    incr failures
    puts "FAIL  $what"
}
proc verdict {condition what} {
    if {[uplevel 1 [list expr $condition]]} { pass $what } else { fail $what }
}

foreach variable {PREVIOUS GATE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL  $variable is not set"
        exit 1
    }
}
if {![file readable $::env(PREVIOUS)]} {
    puts "FAIL  cannot read $::env(PREVIOUS)"
    exit 1
}
read_db $::env(PREVIOUS)
set block [ord::get_db_block]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
}

proc is_buffer {inst} {
    string match {sg13g2_buf_*} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
    string match {sg13g2_inv_*} [[$inst getMaster] getName]
}

# Input pins that a net reaches through buffers and inverters, as instance/pin names. A pin
# reached through an odd number of inverters is listed with "inverted" after it.
proc loads_through_buffers {net {parity 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
            set output [[$inst findITerm [expr {[is_buffer $inst] ? "X" : "Y"}]] getNet]
            lappend found {*}[loads_through_buffers $output [expr {$parity ^ [is_inverter $inst]}]]
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName][expr {$parity ? { inverted} : {}}]"
        }
    }
    return $found
}

# The input port that drives a net through buffers, or an empty name
proc driving_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            return [driving_port [[[$iterm getInst] findITerm A] getNet]]
        }
    }
    return ""
}

# the gate
set gate [$block findInst $::env(GATE)]
if {$gate eq "NULL"} {
    fail "no scan enable gate $::env(GATE)"
    puts "scan enable gate: FAIL ($failures)"
    exit 1
}
set master [[$gate getMaster] getName]
verdict {[string match {sg13g2_and2_*} $master]} "$::env(GATE) is $master"
set inputs {}
foreach pin {A B} {
    lappend inputs [driving_port [[$gate findITerm $pin] getNet]]
}
verdict {[lsort $inputs] eq {scan_en test_mode}} "gate inputs from the ports [join $inputs { and }]"

# what reads the port
set port_loads [loads_through_buffers [[$block findBTerm scan_en] getNet]]
verdict {$port_loads eq [list "$::env(GATE)/[expr {[lindex $inputs 0] eq {scan_en} ? {A} : {B}}]"]} \
    "scan_en reaches [llength $port_loads] pins: [lrange $port_loads 0 4]"

# what the gate drives
set gated [loads_through_buffers [[$gate findITerm X] getNet]]
set scan_flops 0
set enables 0
set banks {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    set net [$enable getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set tied 0
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match {sg13g2_tie*} [[[$driver getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} continue
    incr scan_flops
    if {"[$inst getName]/SCE" in $gated} {
        incr enables
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {"[$inst getName]/scan_en" in $gated} {
        lappend banks [$inst getName]
    }
}
verdict {$scan_flops > 0 && $enables == $scan_flops} "$enables of $scan_flops chained scan flops take the gated enable"
verdict {[llength $banks] == 4} "partition scan_en pins on the gated enable: [lsort $banks]"

if {$failures == 0} {
    puts "scan enable gate: pass"
    exit 0
}
puts "scan enable gate: FAIL ($failures)"
exit 1
