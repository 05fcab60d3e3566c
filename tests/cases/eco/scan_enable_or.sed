# The ECO's new scan enable gate, turned into an OR
/sg13g2_and2_2 \\u_scan_enable_gate\.u_cell /,/;/ {
  s/sg13g2_and2_2/sg13g2_or2_2/
}
