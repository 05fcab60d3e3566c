# SRAM clock pins of the partition against the stage-C registers, with the paths they set, at slow and fast

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/l2_bank/config.tcl
set_thread_count 4

read_corner_libraries $macro_masters $corners
read_db $::env(PREVIOUS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sign-off's extraction has one file a corner, the flow's one file for both.
foreach corner $corners {
    set variable SPEF_[string toupper $corner]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set spef $::env($variable)
    } else {
        set spef $::env(SPEF)
    }
    if {![file readable $spef]} {
        puts "FAIL  cannot read $spef"
        exit 1
    }
    read_spef -corner $corner $spef
    puts "parasitics $corner $spef"
}
puts "database $::env(PREVIOUS)"

proc ns {value} {
    format %.3f [expr {$value * 1e9}]
}

proc fail_now {what} {
    puts "FAIL  $what"
    exit 1
}

set clock [get_full_name [lindex [all_clocks] 0]]
set srams [get_cells -filter "ref_name=~RM_IHPSG13_1P_512x*"]
if {[llength $srams] == 0} {
    fail_now "no SRAM in the database"
}
set stage_c_cells [get_cells $stage_c_registers]
set stage_c_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match $stage_c_registers [get_full_name [$pin instance]]]} {
        lappend stage_c_clocks $pin
    }
}
if {[llength $stage_c_clocks] == 0} {
    fail_now "no stage-C register"
}
set sram_clocks [get_pins -of_objects $srams -filter "name==A_CLK"]
puts "clock $clock, [llength $srams] SRAMs, [llength $stage_c_clocks] stage-C registers"

foreach corner $corners {
    # clock pins
    puts "=== sram clock $corner"
    set times [lmap pin $stage_c_clocks { clock_arrival $pin $clock $corner }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "sram clock %s stage-C mean: %.3f ns (%.3f to %.3f ns)" $corner $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    set offsets {}
    foreach pin $sram_clocks {
        set late [clock_arrival $pin $clock $corner]
        lappend offsets [expr {$late - $mean}]
        puts [format "sram clock %s %s: late arrival %.3f ns, %+.3f ns from the stage-C mean" $corner \
            [get_full_name $pin] $late [expr {$late - $mean}]]
    }
    puts [format "sram clock %s offset from the stage-C mean: %+.3f to %+.3f ns" $corner \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

    # read path
    puts "=== sram paths $corner"
    set reads [find_timing_paths -scenes $corner -from $sram_clocks -to $stage_c_cells -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $reads] == 0} {
        fail_now "no read path from an SRAM clock pin to stage C at $corner"
    }
    set read [lindex $reads 0]
    set start [get_property $read startpoint]
    set launch [clock_arrival [get_pins -of_objects [$start instance] -filter "name==A_CLK"] $clock $corner]
    set access [expr {([get_property [lindex [get_property $read points] 0] arrival] - $launch) * 1e-9}]
    puts [format "sram path %s read A_CLK to stage C: slack %s ns, start %s, end %s, clock to A_DOUT %s ns" $corner \
        [ns [$read slack]] [get_full_name [get_property $read startpoint]] [get_full_name [get_property $read endpoint]] \
        [ns $access]]
    report_checks -scenes $corner -from $sram_clocks -to $stage_c_cells -path_delay max -format full_clock_expanded -digits 3

    # checks at the SRAM inputs
    foreach input {A_MEN A_WEN A_REN A_ADDR A_DIN A_BM} {
        set pins [get_pins -of_objects $srams -filter "name=~${input}*"]
        if {[llength $pins] == 0} {
            fail_now "no $input pin on the SRAMs"
        }
        foreach side {max min} check {setup hold} {
            set path [find_timing_paths -scenes $corner -to $pins -path_delay $side -group_path_count 1]
            if {[llength $path] == 0} {
                set free [lmap pin $pins { expr {[sta::pin_sim_logic_value $pin] in {0 1} ? [continue] : $pin} }]
                if {[llength $free]} {
                    fail_now "no $check path to $input at $corner"
                }
                puts [format "sram path %s %s %s: tied on every SRAM, no path" $corner $check $input]
                continue
            }
            set path [lindex $path 0]
            puts [format "sram path %s %s %s: slack %s ns at %s" $corner $check $input [ns [$path slack]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
