# l2_bank constraints, full mode

# core clock
set clock_name pll_clk
set period 8.696
create_clock -name $clock_name -period $period [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks $clock_name]
set_clock_uncertainty -hold 0.05 [get_clocks $clock_name]

# test controls
# Scan shifting is off in mission use and in at-speed capture, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]
# test_mode is left free on purpose, so that the stage-C bypass legs are timed at pll_clk for capture.

source [file join [file dirname [info script]] interface.sdc]

