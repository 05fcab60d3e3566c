# l2_data_tile constraints, full mode

set mode full
set core_master pll_clk
set bank_budget 3.48

source [file join [file dirname [info script]] tile.sdc]
