# written constraints with the late output budget of the bank ports raised from 3.48 to 6.00 ns
/^set_output_delay 3\.480000 .*get_ports {bank/ s/^set_output_delay 3\.480000/set_output_delay 6.000000/
