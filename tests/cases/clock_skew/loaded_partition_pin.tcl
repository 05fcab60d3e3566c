# 1 pF on the branch into one partition clock pin, which delays it past the pin window
set_load 1.0 [get_nets -of_objects [get_pins u_bank3/clk]]
