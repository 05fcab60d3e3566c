# l2_data_tile constraints shared by the modes (the mode file sets mode, core_master and bank_budget)

# clock-path cells
set pll_leg_gate u_rate_mux.u_pll_gate.u_cell
set ref_leg_gate u_rate_mux.u_ref_gate.u_cell
set core_clock_pin [get_pins u_clock_control.u_mode_select.u_cell/X]

# port clocks
create_clock -name pll_clk -period 8.696 [get_ports pll_clk]
create_clock -name ref_clk -period 20.0 [get_ports ref_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
if {$mode eq "shift"} {
    create_clock -name shift_clk -period 40.0 [get_ports shift_clk]
}

# mode controls
switch $mode {
    full {
        # No shifting at speed. test_mode stays free, so that the capture burst and the
        # stage-C bypass legs are timed at pll_clk beside the mission paths.
        set_case_analysis 0 [get_ports scan_en]
        # The tester holds shift_clk low through an at-speed capture, so with test_mode
        # free it clocks nothing here; shifting is timed in shift mode.
        set_case_analysis 0 [get_ports shift_clk]
        # The rate mux runs on its pll_clk leg: the idle ref_clk leg is held off, and the
        # running leg's enable is left free, so that its clock gating check is timed here.
        set_case_analysis 0 [get_pins $ref_leg_gate/B]
        # The allow pin comes from the stop detector on the ref_clk side and cannot be timed
        # within one clock. The testbench asserts that it rises only while the leg's enable is
        # low and falls only after pll_clk has stood still for the detector's length.
        set_case_analysis 1 [get_pins $pll_leg_gate/C]
    }
    safe {
        # Safe mode is mission use on the board oscillator, so scan test is off.
        set_case_analysis 0 [get_ports test_mode]
        # No shifting in mission use.
        set_case_analysis 0 [get_ports scan_en]
        # The rate mux runs on its ref_clk leg, as with the PLL off: the idle pll_clk leg is
        # held off, and the running leg's enable is left free for its clock gating check.
        set_case_analysis 0 [get_pins $pll_leg_gate/B]
    }
    shift {
        # Scan test with the chains shifting: the clock controller passes shift_clk to the
        # core and the test clock mux passes it to the ring side.
        set_case_analysis 1 [get_ports test_mode]
        # Same reason as above.
        set_case_analysis 1 [get_ports scan_en]
        # The rate mux output is not used while the chains shift. Its legs are held as in
        # full mode, so that the stop detector's flag is not timed as a gate of pll_clk.
        set_case_analysis 1 [get_pins $pll_leg_gate/B]
        # Same reason as above.
        set_case_analysis 1 [get_pins $pll_leg_gate/C]
        # Same reason as above, for the idle leg.
        set_case_analysis 0 [get_pins $ref_leg_gate/B]
    }
}

# core clock
# Defined as combinational at the clock controller output, so that its latency is traced
# through the mux and gate legs only and never through the leg enable registers.
create_generated_clock -name ${core_master}_core -source [get_ports $core_master] \
    -master_clock $core_master -combinational $core_clock_pin

# forwarded clock
# The L2 controller runs on l2_clk, so the bank ports are timed against this clock at the pin.
create_generated_clock -name ${core_master}_l2 -source $core_clock_pin \
    -master_clock ${core_master}_core -combinational [get_ports l2_clk]

# uncertainty
set_clock_uncertainty -setup 0.261 [get_clocks pll_clk*]
set_clock_uncertainty -setup 0.6 [get_clocks ref_clk*]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
if {$mode eq "shift"} {
    set_clock_uncertainty -setup 1.2 [get_clocks shift_clk*]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ring_out_* scan_out*}]

# bank interface
# The controller's own clock latency plus its hold time (0.6 ns) sets the output minimum.
set l2_clock ${core_master}_l2
set bank_inputs [get_ports {bank*_req_valid bank*_req_row* bank*_req_write bank*_req_data*}]
set bank_outputs [get_ports {bank*_req_ready bank*_rsp_*}]
set_input_delay -clock $l2_clock -max $bank_budget $bank_inputs
set_input_delay -clock $l2_clock -min 0.0 $bank_inputs
set_output_delay -clock $l2_clock -max $bank_budget $bank_outputs
set_output_delay -clock $l2_clock -min -0.6 $bank_outputs

# ring interface
# While the chains shift, the ring side runs on shift_clk through its test clock mux, so the
# ring ports count from that clock in shift mode.
source /opt/signoff/sdc.tcl
set ring_side [at_mean_arrival [expr {$mode eq "shift" ? "shift_clk" : "ring_clk"}]]
set_input_delay {*}$ring_side -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring_side -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_side -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring_side -min 0.0 [get_ports ring_out_*]

# scan channels
if {$mode eq "shift"} {
    set test_side [at_mean_arrival shift_clk_core]
    set_input_delay {*}$test_side -max 20.0 [get_ports scan_in*]
    set_input_delay {*}$test_side -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$test_side -max 20.0 [get_ports scan_out*]
    set_output_delay {*}$test_side -min 0.0 [get_ports scan_out*]
} else {
    # The scan channels carry data only while the chains shift, and the tester reads
    # scan_out only then. scan_in reaches both the core and the ring-side chain, so its
    # paths keep the crossing bound rather than a false path, and no hold check.
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*]
    # Same reason as above.
    set_false_path -hold -from [get_ports scan_in*]
}
if {$mode eq "full"} {
    # Same reason as above, for the compactor outputs, which are held low outside test mode.
    # Safe mode holds test_mode low, so there they are constant and need no exception.
    set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out*]
    # Same reason as above.
    set_false_path -hold -to [get_ports scan_out*]
}

# reset inputs
# Both resets are asserted asynchronously and released through synchronizers, and in test
# mode they act directly only while the clocks are stopped. The bound keeps the reset trees
# within a core period, and a hold check has no edge to count from.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Same reason as above.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# test mode input
if {$mode eq "full"} {
    # test_mode changes only with the clocks stopped, between mission use and test, so its
    # paths get the crossing bound and no hold check.
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports test_mode]
    # Same reason as above.
    set_false_path -hold -from [get_ports test_mode]
}

# ring side crossings
# In shift mode the ring side and the core both run on shift_clk, so these paths are one
# clock there and are timed as they stand. The exceptions below hold in full and safe.
if {$mode ne "shift"} {
    # ring FIFO pointers
    # The Gray-coded pointers of both FIFOs cross between the ring side and the core through
    # two-flop synchronizers. The bound keeps the bits of one pointer within a core period of
    # each other, and hold has no meaning between the two clocks.
    set pointer_syncs [get_pins {u_request_fifo.g_*_pointer_sync*.u_sync.first*/D
        u_response_fifo.g_*_pointer_sync*.u_sync.first*/D}]
    set_max_delay 8.0 -ignore_clock_latency -to $pointer_syncs
    # Same reason as above.
    set_false_path -hold -to $pointer_syncs

    # ring FIFO storage
    # An entry is read only after its write pointer has passed the synchronizers, two cycles of
    # the reading clock after the write, so the read paths get the same bound and no hold check.
    # The request entries are named by the core registers that read them, so that other paths
    # from the entries keep their own constraints.
    set core_clock [get_clocks ${core_master}_core]
    set ring_side_clock [get_clocks ring_clk]
    set request_entries [get_cells u_request_fifo.memory*]
    set core_registers [all_registers -clock $core_clock]
    set_max_delay 8.0 -ignore_clock_latency -from $request_entries -to $core_registers
    # Same reason as above.
    set_false_path -hold -from $request_entries -to $core_registers
    set response_entries [get_cells u_response_fifo.memory*]
    # Same reason as above, for the response FIFO, which the ring side reads.
    set_max_delay 8.0 -ignore_clock_latency -from $response_entries -to $ring_side_clock
    # Same reason as above.
    set_false_path -hold -from $response_entries -to $ring_side_clock

    # core ready
    # The core's ready flag reaches the ring side through a two-flop synchronizer.
    set ready_sync [get_pins u_core_ready_sync.first*/D]
    set_max_delay 8.0 -ignore_clock_latency -to $ready_sync
    # Same reason as above.
    set_false_path -hold -to $ready_sync
}

# rate select
# RATE is held on the ring side and reaches each rate mux leg through a two-flop
# synchronizer, as does each leg's enable for the other leg's interlock.
set select_syncs [get_pins {u_rate_mux.u_rate_pll_sync.first*/D u_rate_mux.u_rate_ref_sync.first*/D
    u_rate_mux.u_ref_off_pll_sync.first*/D u_rate_mux.u_pll_on_ref_sync.first*/D}]
set_max_delay 8.0 -ignore_clock_latency -to $select_syncs
# Same reason as above.
set_false_path -hold -to $select_syncs

# pll stop detector
# The level of pll_clk clears the detector's ref_clk shift registers asynchronously, which
# is the point of the detector. Paths through their reset pins get the crossing bound and
# no hold check, since a release meets a first stage whose D is constant, with three more
# stages before the flag.
set stop_detector_resets [get_pins {u_rate_mux.high_seen*/RESET_B u_rate_mux.low_seen*/RESET_B}]
set_max_delay 8.0 -ignore_clock_latency -through $stop_detector_resets
# Same reason as above.
set_false_path -hold -through $stop_detector_resets
# The stop flag clears the pll_clk leg's enable and release flag asynchronously. It rises
# only after pll_clk has held one level for 60 ns, so no pll_clk edge is near, and it falls
# only with a pll_clk edge, where those flops' D equals their reset value or either value
# is safe.
set stop_flag [get_cells {u_rate_mux.high_seen[3]* u_rate_mux.low_seen[3]*}]
set_max_delay 8.0 -ignore_clock_latency -from $stop_flag -to [get_clocks pll_clk]
# Same reason as above.
set_false_path -hold -from $stop_flag -to [get_clocks pll_clk]

# capture settings
# CAPTURE is held on the ring side and read by the burst counter on pll_clk. Writes to it
# are refused in test mode, so it stands still while a burst is counted.
set capture_settings [get_cells u_clock_registers.capture_*]
set_max_delay 8.0 -ignore_clock_latency -from $capture_settings -to [get_clocks pll_clk]
# Same reason as above.
set_false_path -hold -from $capture_settings -to [get_clocks pll_clk]
