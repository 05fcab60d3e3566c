# l2_data_tile layout settings

set design l2_data_tile
set bank_master l2_bank
set bank_clock_pin clk
set bank_lef $::env(BANK_LEF)
set bank_lib $::env(BANK_LIB)

# The partition's timing views lie side by side, one a corner, named after the slow one.
proc bank_view {corner} {
    global bank_lib
    string map [list _slow.lib _$corner.lib] $bank_lib
}
set site CoreSite

# outline
# Each quarter of the bounding square holds one partition's width plus a service strip and
# the port channel. The side is rounded up so that the notch corner lies on the row and site
# grid (30.24 um is the least common multiple of the 3.78 um row and the 0.48 um site).
set service_strip 100.0
set port_channel 30.0
set outline_grid 30.24
set core_margin_x 10.08
set core_margin_y 11.34

# partitions
# The port edge stands 20 um off its notch edge, and neighbours 20 um apart, inside the
# 30 um allowed for each, so that a snapped edge never crosses the limit.
set port_gap 20.0
set bank_gap 20.0
set bank_halo 2.0
set least_row_length 15.0

# pins
# Metal3 on the vertical edges and Metal2 on the horizontal ones, so that each pin lies on
# the layer that leaves the edge at right angles.
set vertical_edge_layer Metal3
set horizontal_edge_layer Metal2
set pin_size 0.8
set pin_least_pitch 1.05
set outer_pin_pitch 5.04

# power grid
set rail_width 0.44
set strap_width 4.0
set strap_spacing 4.0
set strap_pitch 60.0
set strap_clearance 3.0

# routing
# Global routing keeps back part of the lower layers for the detailed router, which then
# finishes in about half the time.
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-TopMetal1
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# scan
# The rate mux, the clock controller and RATE and CAPTURE stay off the chains, so that
# shifting never moves the clocks. Core flops fill chains 56 to 62 and ring-side flops
# chain 63, each between the codec's head and tail buffer of that chain.
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_kept {u_rate_mux.* u_clock_control.* u_clock_registers.*}
set scan_enable_port scan_en
set core_clock_driver u_clock_control.u_mode_select.u_cell
set ring_clock_driver u_ring_clock_select.u_cell
set core_chain_count 7
set first_top_chain 56
set chain_head {u_scan_codec.g_top_chain[%d].u_head.u_cell}
set chain_tail {u_scan_codec.g_top_chain[%d].u_tail.u_cell}
set synchronizer_first_stages {*.first *.first$*}

# placement
set place_density 0.55

# Read muxes, repair buffers and antenna diodes gathered against the partitions' service
# pins and left one gcell short of tracks at global route, so a band along each service
# edge takes cells at a lower density.
set service_band_depth 25.2
set service_band_density 35

# clock source
# The rate mux and the clock controller are held in a region beside the clock pins on the
# south edge, where the trunk to the notch corner starts.
set clock_source_cells {u_rate_mux.* u_clock_control.*}
set clock_source_size {160.0 80.0}

# port buffers
# The outputs get the stronger buffer: flat timing reads some partition outputs only a few
# picoseconds inside the bank budget, behind the partition's own hold padding. A delay cell on
# each input in place of its buffer overflowed the channels at global route.
set port_buffer_cell sg13g2_buf_2
set output_buffer_cell sg13g2_buf_4
set clock_port_buffer_cell sg13g2_buf_4
set port_buffer_patterns {sg13g2_buf_*}

# antenna diodes
set antenna_cell sg13g2_antennanp
set diode_least_span 60.0
set antenna_margin 10

# repair
set corners {slow fast}
set modes {full safe shift}
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
# Hold repair may add more buffers than its default share of a fifth of the cells.
set hold_margin 0.10
set hold_buffer_percent 60

# Flat timing read 2.9 ns from a partition's rst_n pin to its farthest reset pin with
# recovery, where its timing view gives 1.76 ns of setup, so the top's share up to the pin is
# held to 6 ns, which leaves about 4.2 ns to the pin.
set bank_reset_pin rst_n
set reset_pin_bound 6.0
set setup_margin 0.20
# scan_en is held by case analysis in every mode, which leaves its tree with no slew in
# timing, and one run left a 1.8 mm branch to u_bank2 on a buf_1 at 2.87 ns of slew. The last
# design repair lifts the case value, with these values put back after it as the modes set
# them, and keeps 10% clear of the slew and capacitance limits.
set scan_enable_case {full 0 safe 0 shift 1}
set electrical_margin 10

# clock tree
# One trunk of strong buffers runs from the clock controller's output north and then east to
# the notch corner, on Metal5 and TopMetal1. There the corner buffer drives the l2_clk buffer
# and one buffer a branch, each standing at its partition clock pin, so the wires to banks 0
# and 3 run the length of the port channels ahead of their branch buffers. The near branches
# get delay cells until all four pins and l2_clk arrive within the window. A strong buffer
# with its small load is the finest delay step, and a weak one the coarse step.
set trunk_cell sg13g2_buf_16
set branch_cell sg13g2_buf_16
set branch_delay_cells {sg13g2_buf_16 sg13g2_buf_1}
set trunk_step 400.0
set corner_inset 18.0
set trunk_layers Metal5-TopMetal1
# The top's registers are aimed at the middle of the partitions' sink window, scaled by the
# constraints' late derate, since the script reads late arrivals. Global routes read the gap
# between them and the partition pins 0.16 ns longer than flat timing of the routed tile, as
# the run record "l2_data_tile: top clock tree aimed at the partitions' sinks" shows.
set clock_late_derate 1.05
set tree_gap_allowance 0.16
set l2_clock_buffer u_l2_clk_buffer.u_cell
set pin_tolerance 0.04
set tree_leaf_size 8
set tree_max_skew 0.25
set tree_sink_slew 0.30

# The trunk and branch nets, found by the names of the buffers that drive them.
proc trunk_nets {} {
    get_nets -of_objects [get_pins -of_objects \
        [get_cells {clock_trunk* clock_corner* clock_branch* clock_pin_delay*}] -filter "direction == output"]
}

# detailed route and fill
# Plain fillers only: decap cells break the kit's rule M1.b.
set route_threads 8
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
