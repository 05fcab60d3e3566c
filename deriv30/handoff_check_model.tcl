# Read-back of one timing model of the derivative's tile: the model alone in a wrapper, its bank
# ports under the budgets of the written constraints against a clock forwarded on its l2_clk
# pin. No bank port may come out more than 5 ps better than in the tile's own timing with the
# source constraints.

source $::env(FLOW_DIR)/lib/common.tcl
source scripts/handoff/slack.tcl
set_thread_count 4
set module $::env(MODULE)
set corner $::env(CORNER)
lassign [dict get $corner_suffix $corner] cell_suffix
read_liberty $platform/lib/sg13g2_stdcell$cell_suffix
read_liberty $::env(MODEL)
set cell [lindex [get_lib_cells -quiet */$module] 0]
if {$cell eq ""} {
    error "check_model: no cell $module in $::env(MODEL)"
}

# wrapper
# The model names bus bits one by one. They are gathered into buses again, as the tile's
# netlist has them.
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend widths $base $bit
    } else {
        dict set widths $name {}
        set base $name
    }
    dict set directions $base [get_property $pin direction]
}
set declarations {}
set connections {}
dict for {base bits} $widths {
    set range ""
    if {[llength $bits]} {
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
}
set wrapper $::env(WORK)/wrapper.v
set channel [open $wrapper w]
puts $channel "module wrapper ([join [dict keys $widths] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $module u_tile (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design wrapper

# constraints
# The clock on l2_clk follows the port clock of the written constraints through the model's
# clock arc. Uncertainty, derates and the drivers, loads and budgets of the bank ports are taken
# from the written file unchanged.
set channel [open $::env(SDC) r]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set commands [lsearch -all -inline -regexp [split $text \n] {^[a-z]}]
set forwarded [lsearch -inline -regexp $commands {^create_generated_clock .*\[get_ports \{l2_clk\}\]}]
if {![regexp {\-name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $forwarded -> l2_clock core_clock]} {
    error "check_model: no forwarded clock on l2_clk in $::env(SDC)"
}
set core [lsearch -inline -regexp $commands "^create_generated_clock -name $core_clock "]
if {![regexp {\-source \[get_ports \{(\S+)\}\] -master_clock \[get_clocks \{(\S+)\}\]} $core -> source_port port_clock]} {
    error "check_model: $core_clock does not follow a port clock in $::env(SDC)"
}
eval [lsearch -inline -regexp $commands "^create_clock -name $port_clock "]
create_generated_clock -name $l2_clock -source [get_ports $source_port] -master_clock $port_clock \
    -combinational [get_ports l2_clk]
set_propagated_clock [all_clocks]
set taken 0
foreach command $commands {
    regexp {^(\S+).*\s(\S+)$} $command -> word last
    if {($word eq "set_clock_uncertainty" && $last in [list $port_clock $l2_clock])
        || $word eq "set_timing_derate"
        || ($word in {set_driving_cell set_load set_input_delay set_output_delay}
            && [regexp {\[get_ports \{bank} $command])} {
        eval $command
        incr taken
    }
}
if {$taken == 0} {
    error "check_model: no bank port constraints taken from $::env(SDC)"
}

# bank ports
set inputs [get_ports -filter "direction == input" bank*]
set outputs [get_ports -filter "direction == output" bank*]
set figures [dict create \
    input_setup [worst_slack max -from $inputs] input_hold [worst_slack min -from $inputs] \
    output_setup [worst_slack max -to $outputs] output_hold [worst_slack min -to $outputs]]

set channel [open $::env(REFERENCE) r]
set reference [dict create {*}[read $channel]]
close $channel
set failed 0
dict for {name model} $figures {
    set flat [dict get $reference $name]
    if {$model eq "none" || $flat eq "none" || $model > $flat + 0.005} {
        set verdict FAIL
        set failed 1
    } else {
        set verdict pass
    }
    puts [format "%-4s %s model %s %s %-12s model %s ns, tile %s ns" $verdict $module $::env(MODE) $corner $name $model $flat]
}
if {$failed} {
    exit 1
}
