# The check-bit SRAM clocked straight from the clock port, ahead of its tree, so that its
# clock pin arrives about a whole insertion delay before every other sink.

read_db $::env(PREVIOUS)
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set sram [$block findInst u_check_sram.u_macro]
if {$sram eq "NULL"} {
    error "unbalance_sink: no instance u_check_sram.u_macro"
}
set clock_pin [$sram findITerm A_CLK]
$clock_pin disconnect
$clock_pin connect $port_net
write_def $::env(STAGE_DIR)/unbalanced.def
