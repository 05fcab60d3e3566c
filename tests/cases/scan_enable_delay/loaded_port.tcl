# 300 pF on the scan_en port's net, a tree far slower than the settle wait
set_load 300.0 [get_nets -of_objects [get_ports scan_en]]
