# l2_data_tile floorplan: L outline, partitions, pins, rows and keep-outs

source $::env(FLOW_DIR)/l2_data_tile/setup.tcl
source $::env(FLOW_DIR)/lib/pins.tcl
source $::env(FLOW_DIR)/l2_data_tile/pin_order.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/l2_data_tile/scan.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_wire_values
set block [ord::get_db_block]

# outline
# The die is the L itself, a polygon: the bounding square less its northeast quarter, where
# the L2 controller sits. The quarter's side comes from the partition's width.
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set quarter [expr {ceil(($bank_width + $service_strip + $port_channel) / $outline_grid) * $outline_grid}]
set quarter [expr {round($quarter * $units) / double($units)}]
set side [expr {2 * $quarter}]
puts [format "outline: partition %.2f x %.2f um, quarter %.2f um, square %.2f um" \
    $bank_width $bank_height $quarter $side]

set die [list 0 0  $side 0  $side $quarter  $quarter $quarter  $quarter $side  0 $side]
set low_x $core_margin_x
set low_y $core_margin_y
# The core reaches the notch edges, so that the port buffers stand in the channels right
# between the notch pins and the partition pins.
set core [list $low_x $low_y  [expr {$side - $low_x}] $low_y \
    [expr {$side - $low_x}] $quarter  $quarter $quarter \
    $quarter [expr {$side - $low_y}]  $low_x [expr {$side - $low_y}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/make_tracks.tcl

# partitions
# Banks 0 and 1 stand upright in the northwest quarter with their east (port) edges on the
# vertical notch edge. Banks 2 and 3 are turned by MXR90 into the southeast quarter, which
# puts their port edges on the horizontal notch edge and their clock pins by the corner.
set banks [bank_instances]
if {[llength $banks] != 4} {
    error "floorplan: expected 4 $bank_master instances, found [llength $banks]"
}
set upright_x [expr {$quarter - $port_gap - $bank_width}]
set turned_y [expr {$quarter - $port_gap - $bank_width}]
set near $quarter
set far [expr {$near + $bank_height + $bank_gap}]
set places [list \
    [list $upright_x $far R0] \
    [list $upright_x $near R0] \
    [list $near $turned_y MXR90] \
    [list $far $turned_y MXR90]]
foreach inst $banks place $places {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Read back what was placed and hold it to the floorplan rules.
lassign [lmap inst $banks { $inst getBBox }] box0 box1 box2 box3
set west_strip [microns [$box0 xMin]]
set south_strip [microns [$box2 yMin]]
set upright_channel [expr {$quarter - [microns [$box0 xMax]]}]
set turned_channel [expr {$quarter - [microns [$box2 yMax]]}]
set upright_gap [microns [expr {[$box0 yMin] - [$box1 yMax]}]]
set turned_gap [microns [expr {[$box3 xMin] - [$box2 xMax]}]]
set rules [list \
    "west strip" $west_strip ">=" $service_strip \
    "south strip" $south_strip ">=" $service_strip \
    "upright port channel" $upright_channel "<=" $port_channel \
    "turned port channel" $turned_channel "<=" $port_channel \
    "gap between banks 0 and 1" $upright_gap "<=" $port_channel \
    "gap between banks 2 and 3" $turned_gap "<=" $port_channel \
    "room north of bank 0" [expr {$side - [microns [$box0 yMax]]}] ">=" $core_margin_y \
    "room east of bank 3" [expr {$side - [microns [$box3 xMax]]}] ">=" $core_margin_x]
set report [open $out/floorplan.txt w]
foreach {rule value relation limit} $rules {
    set holds [expr "$value $relation $limit"]
    puts $report [format "%-28s %9.2f um  %s %.2f  %s" $rule $value $relation $limit \
        [expr {$holds ? "met" : "MISSED"}]]
    if {!$holds} {
        close $report
        error [format "floorplan: %s is %.2f um, must be %s %.2f" $rule $value $relation $limit]
    }
}

# Each clock pin must lie in the half of its port edge nearer the notch corner.
foreach inst $banks {
    set box [$inst getBBox]
    set clock_box [[$inst findITerm clk] getBBox]
    if {[$inst getOrient] eq "MXR90"} {
        set along [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - [$box xMin]}]]
    } else {
        set along [microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2 - [$box yMin]}]]
    }
    puts $report [format "%-28s %9.2f um from its corner-side end" "[$inst getName] clock pin" $along]
    if {$along > $bank_height / 2} {
        close $report
        error "floorplan: clock pin of [$inst getName] is $along um from the corner-side end of its port edge"
    }
}

# rows and keep-outs
# The port channels keep their rows for one buffer on each bank port and the hold delay of
# the bank inputs. No cells go between neighbouring banks, and slivers by the banks' corners
# are too short for a strap to reach.
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
set channels [list \
    [list [microns [$box1 xMin]] [microns [$box1 yMax]] [microns [$box1 xMax]] [microns [$box0 yMin]]] \
    [list [microns [$box2 xMax]] [microns [$box2 yMin]] [microns [$box3 xMin]] [microns [$box2 yMax]]]]
foreach channel $channels {
    create_blockage -region $channel
    lassign [lmap value $channel { expr {round($value * $units)} }] xl yl xh yh
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $xl && [$box xMax] <= $xh && [$box yMin] >= $yl && [$box yMax] <= $yh} {
            odb::dbRow_destroy $row
        }
    }
}
foreach row [$block getRows] {
    if {[microns [[$row getBBox] dx]] < $least_row_length} {
        odb::dbRow_destroy $row
    }
}

# notch pins
place_notch_pins $quarter

# outer pins
# Ring ports face the ring node by the middle of the west edge. Scan, test, resets and clocks
# sit on the south edge, clocks last, ending three quarters of the way to the notch corner
# so that the clock trunk from the rate mux to the corner stays short.
set ring_ports [concat [port_bits ring_in_valid] [port_bits ring_in_data*] \
    [port_bits ring_out_valid] [port_bits ring_out_data*]]
set ring_span [expr {([llength $ring_ports] - 1) * $outer_pin_pitch}]
set ring_start [expr {$quarter / 2 - $ring_span / 2}]
place_edge_pins $ring_ports west $vertical_edge_layer $ring_start [expr {$ring_start + $ring_span}] \
    $pin_size $pin_least_pitch

set south_ports [concat [port_bits scan_in*] [port_bits scan_out*] [port_bits scan_en] \
    [port_bits test_mode] [port_bits core_rst_n] [port_bits ring_rst_n] [port_bits shift_clk] \
    [port_bits ring_clk] [port_bits ref_clk] [port_bits pll_clk]]
set south_span [expr {([llength $south_ports] - 1) * $outer_pin_pitch}]
set south_end [expr {0.75 * $quarter}]
place_edge_pins $south_ports south $horizontal_edge_layer [expr {$south_end - $south_span}] $south_end \
    $pin_size $pin_least_pitch

# Every port must have been placed by one of the groups above.
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose]} {
    error "floorplan: ports in no pin group: [lrange $loose 0 9]"
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        $pin setPlacementStatus FIRM
    }
}

set pin_file [file join [file dirname $out] pin_order.csv]
set count [write_pin_order $pin_file $quarter]
puts $report "pins written to $pin_file: $count"

# scan flops
# The swap comes ahead of the grid and placement, so that both see the final cells.
swap_top_scan_flops $scan_twins $scan_kept

# area
set die_area [expr {3 * $quarter * $quarter}]
set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set bank_area [expr {$bank_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts $report [format "die_um2 %.0f\nbounding_square_um %.2f\npartition_um2 %.0f\ncell_um2 %.0f" \
    $die_area $side $bank_area $cell_area]
close $report

save_stage $out floorplan
