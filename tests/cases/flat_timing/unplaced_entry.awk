# The partition's extraction with its first entry written once more under a net name that its
# netlist lacks, as an extraction of an older netlist would hold it
$1 == "*D_NET" && !copied { copying = 1; net = $2 }
copying {
    line = $0
    for (field = 1; field <= NF; field++) {
        if ($field == net) {
            $field = "stale_net"
        } else if (index($field, net ":") == 1) {
            $field = "stale_net:" substr($field, length(net) + 2)
        }
    }
    entry = entry $0 "\n"
    $0 = line
}
copying && $1 == "*END" { copying = 0; copied = 1 }
{ print }
END { printf "\n%s", entry }
