# The partition's extraction with its first coupling capacitance led to a node that no entry has
section == "*CAP" && NF == 4 && !moved { $3 = "stray_net:1"; moved = 1 }
$1 ~ /^\*/ { section = $1 }
{ print }
