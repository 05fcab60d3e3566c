# l2_bank constraints, shift mode

# core clock
set clock_name shift_clk
set period 40.0
create_clock -name $clock_name -period $period [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks $clock_name]
set_clock_uncertainty -hold 0.05 [get_clocks $clock_name]

# test controls
# Shift mode is scan test with the chains shifting, so both controls are high.
set_case_analysis 1 [get_ports test_mode]
# Chains shift on every shift_clk edge in this mode.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]

