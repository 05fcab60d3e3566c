# l2_bank port environment, shared by every mode; the mode file sets clock_name and period

# drivers, loads, limits
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports clk]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# bank interface
# The tile gives 40% of the period at its pins. Between a tile pin and ours lie the tile's
# port buffer and at most 30 um of channel (0.2 ns at slow), and the partition clock pins
# arrive within 0.1 ns of l2_clk, so the outside takes 40% plus 0.3 ns here.
set bank_budget [expr {0.40 * $period + 0.30}]
set bank_inputs [get_ports {req_valid req_row* req_write req_data*}]
set bank_outputs [get_ports {req_ready rsp_valid rsp_data* rsp_corrected* rsp_uncorrectable*}]
set_input_delay {*}$outside -max $bank_budget $bank_inputs
# The controller launches bank inputs from l2_clk, which leaves the tile's trunk with our clock
# pin and arrives within 0.1 ns of it, while our registers see the partition's own insertion
# on top. So the earliest input counts from the clock pin, not from the registers' mean
# arrival, and the hold padding that this needs is built here rather than in the top's
# narrow channels. With one corner loaded, the earliest input keeps the reference pin of the
# latest one and is moved back by the mean arrival, so that both count from the same pin.
# With several corners loaded, where the mean differs by corner, it is added beside the
# latest one and counts from the clock pin directly.
if {[catch {mean_clock_arrival $clock_name} mean_arrival]} {
    set_input_delay -clock $clock_name -min -0.1 -add_delay $bank_inputs
} else {
    set_input_delay {*}$outside -min [expr {-0.1 - $mean_arrival}] $bank_inputs
}
set_output_delay {*}$outside -max $bank_budget $bank_outputs
# The controller samples bank outputs 0.6 ns after its l2_clk pin (its own latency plus hold).
set_output_delay {*}$outside -min -0.6 $bank_outputs

# service interface
# Service signals come from the top logic in the southwest quarter. The far partition's west
# edge is about 3.2 mm of repeated wire away (about 1.5 ns at slow), plus the top's clock to
# output and skew (0.7 ns), so the outside takes 2.2 ns and 50% of the period covers it in
# full mode. Both ends register these signals, so the partition needs far less than the rest.
set service_budget [expr {0.50 * $period}]
set service_inputs [get_ports {rst_n test_mode bist_request bist_clear bist_start bist_element* bist_down
    bist_background* bist_op_count* bist_ops* inject_load inject_enable inject_first* inject_second*
    inject_double cfg_addr* cfg_clear*}]
set service_outputs [get_ports {bist_owned bist_done bist_fail inject_armed cfg_rdata*}]
set_input_delay {*}$outside -max $service_budget $service_inputs
set_input_delay {*}$outside -min 0.0 $service_inputs
set_output_delay {*}$outside -max $service_budget $service_outputs
set_output_delay {*}$outside -min 0.0 $service_outputs

# scan chains
# In shift mode the top's channels get half the period at the tile pins (20 ns), and the
# spreader or compactor and the route across the tile take another 10%, so the outside takes
# 60% here. In the other modes the scan enable is held low, so only the last flop of each
# chain reaches its output, and the same share leaves that path ample time.
set chain_budget [expr {0.60 * $period}]
set_input_delay {*}$outside -max $chain_budget [get_ports chain_in*]
set_input_delay {*}$outside -min 0.0 [get_ports chain_in*]
set_output_delay {*}$outside -max $chain_budget [get_ports chain_out*]
set_output_delay {*}$outside -min 0.0 [get_ports chain_out*]
