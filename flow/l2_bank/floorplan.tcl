# l2_bank floorplan: outline, macros, pins, rows, scan flops

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/pins.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/config.tcl
set_thread_count 4
set out $::env(STAGE_DIR)

read_libraries $macro_masters
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_wire_values

# outline height from the netlist
set db [ord::get_db]
set units [[$db getTech] getDbUnitsPerMicron]
set netlist_cells 0.0
set netlist_macros 0.0
set swap_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
        set netlist_macros [expr {$netlist_macros + $area}]
        continue
    }
    set netlist_cells [expr {$netlist_cells + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set swap_growth [expr {$swap_growth + [$twin getWidth] * [$twin getHeight] / double($units * $units) - $area}]
    }
}
set needed [expr {(($netlist_cells + $swap_growth) * (1 + $placement_growth) + $netlist_macros) / $target_utilisation}]
set rows [expr {round($needed / ($die_width - 2 * $core_margin_x) / $row_height)}]
set die_height [expr {$rows * $row_height + 2 * $core_margin_y}]
puts [format "outline: %.0f um2 of cells, %.0f um2 of scan swap, %.0f um2 of macros; %d rows, die %.2f x %.2f um" \
    $netlist_cells $swap_growth $netlist_macros $rows $die_width $die_height]

# outline
set core_xl $core_margin_x
set core_yl $core_margin_y
set core_xh [expr {$die_width - $core_margin_x}]
set core_yh [expr {$die_height - $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_xl $core_yl $core_xh $core_yh] -site $site

# tracks
# The platform's tracks on Metal1 to Metal5 miss the cells' pin grid, so they follow the
# site (0.48 um) across and the row's ninth (0.42 um) along, which the router passes faster.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# The core snaps to whole rows and sites, so its edges are read back.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xl [expr {[$core xMin] / double($units)}]
set core_yl [expr {[$core yMin] / double($units)}]
set core_xh [expr {[$core xMax] / double($units)}]
set core_yh [expr {[$core yMax] / double($units)}]

# macros
# Four data macros and the check-bit macro face one west-to-east channel with their pins.
# Names in sorted order give words 0 and 1 to the north row and 2 and 3 to the south row,
# with the check bits between them.
set wide {}
set narrow {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $wide_macro { lappend wide [$inst getName] } \
        $narrow_macro { lappend narrow [$inst getName] }
}
set wide [lsort -dictionary $wide]
if {[llength $wide] != 4 || [llength $narrow] != 1} {
    error "floorplan: expected 4 $wide_macro and 1 $narrow_macro, found [llength $wide] and [llength $narrow]"
}
set db [ord::get_db]
set wide_width [expr {[[$db findMaster $wide_macro] getWidth] / double($units)}]
set narrow_width [expr {[[$db findMaster $narrow_macro] getWidth] / double($units)}]
set macro_height [expr {[[$db findMaster $wide_macro] getHeight] / double($units)}]

# The south row nearly spans the core. Macros in a row stand one gap apart, and what is left
# east of the south row becomes a strip of rows that keeps the core's south-east corner
# reachable for the clock pin and its buffers.
set site_width 0.48
set gap [expr {5 * $site_width}]
set west_x $core_xl
set middle_x [expr {$core_xl + $wide_width + $gap}]
set east_x [expr {$middle_x + $narrow_width + $gap}]
set north_y [expr {$core_yh - $macro_height}]
if {$east_x + $wide_width > $core_xh - 2 * $halo_side} {
    error "floorplan: the south row does not fit in the core"
}

place_macro -macro_name [lindex $wide 0] -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $wide 1] -location [list $middle_x $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $wide 2] -location [list $west_x $core_yl] -orientation MX -exact
place_macro -macro_name [lindex $narrow 0] -location [list $middle_x $core_yl] -orientation MX -exact
place_macro -macro_name [lindex $wide 3] -location [list $east_x $core_yl] -orientation MX -exact
foreach name [concat $wide $narrow] {
    [$block findInst $name] setPlacementStatus FIRM
}

# rows around the macros
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pin_edge

# clock pin
# The clock enters at the south end of the port edge, by the notch corner of the tile.
place_edge_pins clk east $pin_layer [expr {$core_yl + 4.0}] [expr {$core_yl + 4.0}] $pin_size

# port edge
# Bank ports sit on the east edge above the south row, words 3 and 2 lowest, then
# the request and response controls, and words 1 and 0 at the top. Each data bit's input
# and output pins are neighbours.
set channel_south [expr {$core_yl + $macro_height + $halo_pin_edge}]
set channel_north [expr {$north_y - $halo_pin_edge}]
set east_ports {}
foreach word {3 2} {
    for {set bit [expr {64 * $word}]} {$bit < 64 * $word + 64} {incr bit} {
        lappend east_ports "req_data\[$bit\]" "rsp_data\[$bit\]"
    }
}
lappend east_ports {*}[port_bits req_valid] {*}[port_bits req_ready] {*}[port_bits req_write] \
    {*}[port_bits req_row*] {*}[port_bits rsp_valid] {*}[port_bits rsp_corrected*] \
    {*}[port_bits rsp_uncorrectable*]
foreach word {1 0} {
    for {set bit [expr {64 * $word}]} {$bit < 64 * $word + 64} {incr bit} {
        lappend east_ports "req_data\[$bit\]" "rsp_data\[$bit\]"
    }
}
place_edge_pins $east_ports east $pin_layer $channel_south [expr {$die_height - 2.0}] $pin_size $pin_least_pitch

# service edge
# Scan, test, BIST, injection and readout pins face the top logic on the west edge, in the
# channel between the macro rows. Chain ports go south to north like the chains themselves,
# with the other service pins spread between them.
set chain_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend chain_ports "$scan_in_bus\[$chain\]" "$scan_out_bus\[$chain\]"
}
set other_ports {}
foreach pattern {rst_n scan_en test_mode bist_* inject_* cfg_*} {
    lappend other_ports {*}[port_bits $pattern]
}
set west_ports {}
set share [expr {double([llength $other_ports]) / $scan_chain_count}]
set taken 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend west_ports {*}[lrange $chain_ports [expr {2 * $chain}] [expr {2 * $chain + 1}]]
    set until [expr {round(($chain + 1) * $share)}]
    lappend west_ports {*}[lrange $other_ports $taken [expr {$until - 1}]]
    set taken $until
}
if {[llength $west_ports] + [llength $east_ports] + 1 != [llength [get_ports *]]} {
    error "floorplan: [llength [get_ports *]] ports, but the clock, [llength $east_ports] east and [llength $west_ports] west"
}
place_edge_pins $west_ports west $pin_layer [expr {$channel_south + 2.0}] [expr {$channel_north - 2.0}] $pin_size $pin_least_pitch

# scan flops
# Flops are swapped here, ahead of the grid and placement, so that placement sees the scan
# flops' sizes. Chains are stitched after the first placement.
swap_scan_flops $scan_twins

# utilisation
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units) / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_xh - $core_xl) * ($core_yh - $core_yl)}]
set report [open $out/utilisation.txt w]
puts $report [format "core_um2 %.0f\ncell_um2 %.0f\nmacro_um2 %.0f\nutilisation_pct %.1f" \
    $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report

save_stage $out floorplan
