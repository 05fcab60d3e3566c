# Netlist of a saved stage, as placed and as compared with the RTL

read_db $::env(PREVIOUS)
write_verilog $::env(LAYOUT_NETLIST)

# scan outputs off
# The scan chains reach these ports only in the layout, so the compared copy goes without them.
set block [ord::get_db_block]
foreach port $::env(REMOVED_PORTS) {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}
write_verilog $::env(COMPARED_NETLIST)
