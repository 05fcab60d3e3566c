# Verilog netlist of a layout database, for the scan flush

foreach variable {DB NETLIST} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
}
read_db $::env(DB)
write_verilog $::env(NETLIST)
