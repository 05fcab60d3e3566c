# l2_data_tile constraints, safe mode

set mode safe
set core_master ref_clk
set bank_budget 8.0

source [file join [file dirname [info script]] tile.sdc]
