# l2_bank constraints, safe mode

# core clock
set clock_name ref_clk
set period 20.0
create_clock -name $clock_name -period $period [get_ports clk]
set_clock_uncertainty -setup 0.6 [get_clocks $clock_name]
set_clock_uncertainty -hold 0.05 [get_clocks $clock_name]

# test controls
# Safe mode runs from the board oscillator in mission use, so scan test is off.
set_case_analysis 0 [get_ports test_mode]
# No shifting in mission use.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]

