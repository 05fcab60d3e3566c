# Chain list with chain 5 one flop shorter: its header loses one and its first flop goes.
$1 == "chain" { drop = ($2 == 5) }
$1 == "chain" && drop { $NF = $NF - 1; print; skip = 1; next }
skip && drop { skip = 0; next }
{ print }
