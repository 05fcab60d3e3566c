# One ring node scan flop takes its enable from the scan_en port net, ahead of the gate
set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
foreach inst [[ord::get_db_block] getInsts] {
    set enable [$inst findITerm SCE]
    if {![string match {u_ring_node.*} [$inst getName]] || $enable eq "NULL"} continue
    $enable disconnect
    $enable connect $port_net
    puts "moved [$inst getName]/SCE to the scan_en port net"
    break
}
