# written constraints of the 125 MHz grade with the late output budget of the bank ports raised
# from 3.20 to 6.00 ns, since there the bank outputs do not hold the worst setup slack
/^set_output_delay 3\.200000 .*get_ports {bank/ s/^set_output_delay 3\.200000/set_output_delay 6.000000/
