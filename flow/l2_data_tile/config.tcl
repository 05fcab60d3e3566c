# l2_data_tile layout settings

set design l2_data_tile
set bank_master l2_bank
set bank_lef $::env(BANK_LEF)
set bank_lib $::env(BANK_LIB)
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
set bank_halo 5.0
set least_row_length 20.0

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
