# The partition's extraction with the first resistor of its first entry left out, so that the
# entry's port is no longer joined to its load
skip { skip = 0; next }
$1 == "*RES" && !cut { cut = 1; skip = 1 }
{ print }
