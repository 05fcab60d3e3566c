# Delays that set the rate mux stop detector's race window, on the final tile at slow and fast

set session_corners {slow fast}
source $::env(FLOW_DIR)/l2_data_tile/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $::env(SPEF)

set gate u_rate_mux.u_pll_gate.u_cell
set inverter u_rate_mux.u_pll_clk_inv.u_cell
foreach corner $session_corners {
    puts "=== $corner: ref_clk edge through the stop flags to the gate's allow input"
    report_checks -scenes $corner -from [get_pins {u_rate_mux.low_seen[3]*/CLK u_rate_mux.high_seen[3]*/CLK}] \
        -to [get_pins $gate/C] -unconstrained -path_delay min_max -format full_clock_expanded -digits 3
    puts "=== $corner: pll_clk to the gate's clock input"
    report_checks -scenes $corner -to [get_pins $gate/A] -unconstrained \
        -path_delay min_max -format full_clock_expanded -digits 3
    puts "=== $corner: the clear, pll_clk inverter and flag reset to Q"
    report_dcalc -scene $corner -from [get_pins $inverter/A] -to [get_pins $inverter/Y] -digits 3
    foreach flag {low_seen high_seen} {
        set cell [get_cells u_rate_mux.${flag}\[3\]*]
        report_dcalc -scene $corner -from [get_pins -of_objects $cell -filter "name==RESET_B"] \
            -to [get_pins -of_objects $cell -filter "name==Q"] -digits 3
    }
    set allow [get_pins -of_objects [get_nets -of_objects [get_pins $gate/C]] -filter "direction==output"]
    set combiner [get_cells -of_objects $allow]
    foreach input {A B} {
        report_dcalc -scene $corner -from [get_pins -of_objects $combiner -filter "name==$input"] -to $allow -digits 3
    }
}
