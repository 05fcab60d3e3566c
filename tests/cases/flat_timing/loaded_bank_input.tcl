# 2 pF on the wire into one partition input, which no driver can swing within the bank budget
set_load 2.0 [get_nets -of_objects [get_pins u_bank0/req_data[0]]]
