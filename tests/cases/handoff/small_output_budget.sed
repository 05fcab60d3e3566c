# written constraints with the late output budget of the bank ports cut from 3.48 to 3.00 ns
/^set_output_delay 3\.480000 .*get_ports {bank/ s/^set_output_delay 3\.480000/set_output_delay 3.000000/
