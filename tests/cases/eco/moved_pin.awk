# Moves the first shape of pin cfg_clear[0] by one site in x.
/^ *PIN cfg_clear\[0\]/ { in_pin = 1 }
in_pin && !moved && $1 == "RECT" { $2 = sprintf("%.3f", $2 + 0.48); $4 = sprintf("%.3f", $4 + 0.48); moved = 1 }
{ print }
