# l2_data_tile constraints, shift mode

set mode shift
set core_master shift_clk
set bank_budget 16.0

source [file join [file dirname [info script]] tile.sdc]
