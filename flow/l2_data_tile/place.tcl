# l2_data_tile placement: the top logic around the partitions, with the top's scan chains

source $::env(FLOW_DIR)/l2_data_tile/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/l2_data_tile/scan.tcl
read_sdc $::env(SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock source region
set pll_pin [[lindex [[$block findBTerm pll_clk] getBPins] 0] getBBox]
lassign $clock_source_size region_width region_height
set region_xh [expr {[$pll_pin xMax] + round($region_width / 4 * $units)}]
set region_xl [expr {$region_xh - round($region_width * $units)}]
set region_yl [[$block getCoreArea] yMin]
set region_yh [expr {$region_yl + round($region_height * $units)}]
set region [odb::dbRegion_create $block clock_source]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_xl $region_yl $region_xh $region_yh
set group [odb::dbGroup_create $region clock_source]
set members 0
foreach inst [$block getInsts] {
    if {[matches_any [$inst getName] $clock_source_cells]} {
        $group addInst $inst
        incr members
    }
}
puts [format "clock source region: %d cells in (%.1f %.1f) (%.1f %.1f)" $members [microns $region_xl] \
    [microns $region_yl] [microns $region_xh] [microns $region_yh]]

# service pin bands
# Banks 0 and 1 face their service pins west, banks 2 and 3 south.
foreach bank [bank_instances] {
    set box [$bank getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] xl yl xh yh
    if {[$bank getOrient] eq "R0"} {
        set band [list [expr {$xl - $service_band_depth}] $yl $xl $yh]
    } else {
        set band [list $xl [expr {$yl - $service_band_depth}] $xh $yl]
    }
    create_blockage -region $band -max_density $service_band_density
    puts "service band of [$bank getName]: $band at $service_band_density%"
}

# first placement
global_placement -density $place_density

# scan chains
# Chains are cut from the first placement, so that every link is short.
set flops [scan_flops [dict values $scan_twins]]
set core_flops [flops_on_clock $core_clock_driver X $flops]
set ring_flops [flops_on_clock $ring_clock_driver X $flops]
set stray [expr {[llength $flops] - [llength $core_flops] - [llength $ring_flops]}]
if {$stray != 0} {
    error "place: $stray scan flops are clocked by neither the core clock nor the ring side"
}
set chains [order_scan_chains $core_flops $core_chain_count $synchronizer_first_stages]
lappend chains {*}[order_scan_chains $ring_flops 1 $synchronizer_first_stages]
set listing [open $out/chains.txt w]
set index 0
foreach order $chains {
    set length [stitch_top_chain $order [format $chain_head $index] [format $chain_tail $index] \
        $scan_enable_port]
    puts $listing "chain [expr {$first_top_chain + $index}] $length"
    foreach inst $order {
        puts $listing "  [$inst getName]"
    }
    incr index
}
close $listing

# port buffers
# Every port that switches gets a buffer, which the placer puts in the channel between the
# notch pin and the partition pin.
buffer_ports -inputs -buffer_cell $port_buffer_cell
buffer_ports -outputs -buffer_cell $output_buffer_cell

# shift_clk is held low in full mode, which the port buffering leaves out.
insert_buffer -buffer_cell $clock_port_buffer_cell -net shift_clk -buffer_name shift_clk_port \
    -net_name shift_clk_port

# The bank port buffers keep their size: repair sees the partitions through their timing
# views, which read the outputs some 0.15 ns faster than flat timing does.
set_dont_touch [bank_port_paths cells]

# timing-driven placement
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
report_stage_timing $out/global
save_stage $out global

# repair and legal placement
# This also buffers the scan enable into a tree under the fan-out limit of 8.
repair_design

# antenna diodes
# The partition's abstract shows only the antenna area at its pins, so a long top wire into
# a partition input, or from a partition output into a top gate, gets a diode beside that
# pin or gate now, before any route. The port buffers' nets cross only the channel and
# need none, and the clock pins are left to the tree.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
foreach bank [bank_instances] {
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
        set span [odb::Rect]
        $span mergeInit
        foreach other [$net getITerms] {
            $span merge [$other getBBox]
        }
        if {[microns [expr {max([$span dx], [$span dy])}]] < $diode_least_span} continue
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            if {[[$iterm getMTerm] getName] eq $bank_clock_pin} continue
            set box [$iterm getBBox]
            add_diode $net [$box xMin] [$box yMin]
            continue
        }
        foreach load [$net getITerms] {
            if {[[$load getInst] isBlock] || [[$load getMTerm] getIoType] ne "INPUT"} continue
            lassign [[$load getInst] getLocation] x y
            add_diode $net $x $y
        }
    }
}
puts "antenna diodes at partition pins: $diodes"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing $out/reports
report_design_area
connect_supplies
save_stage $out placed
