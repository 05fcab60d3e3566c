# l2_bank layout settings

set design l2_bank
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set wide_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set narrow_macro RM_IHPSG13_1P_512x32_c2_bm_bist

# outline
# The width is the plan's, and the floorplan takes the height from the synthesized netlist
# for 53% utilisation: its cells, the area that the scan swap adds, the growth that layout adds
# in ties, port buffers, the scan enable tree, the clock tree, repair and the hold padding of
# the bank inputs, and the macros, to the nearest whole row. The growth is the one measured on
# the routed layout at depth 6 (345,148 um2 of cells from 283,739 um2 after the swap, 21.6%)
# with the input hold padding added on top (27% in all). At FAIL_LOG_DEPTH 6 the netlist has
# 238,060 um2 of cells, the swap adds 45,679 um2 (3,147 flops) and the macros take 680,130 um2,
# which give 260 rows and a die 990.36 um high. The floorplan log prints these figures.
# Core margins are 10 sites and one row.
set die_width 2010.0
set target_utilisation 0.53
set placement_growth 0.27
set row_height 3.78
set core_margin_x 4.80
set core_margin_y 3.78
set site CoreSite

# macro keep-outs
# Rows stop 11.34 um (three rows) short of a macro's pin edge, so that the router can leave
# each Metal2 pin and turn onto Metal3 before reaching cells. On other sides 2 um keeps the
# macro grid's 1 um halo clear of cells.
set halo_pin_edge 11.34
set halo_side 2.0

# pins
set pin_layer Metal3
set pin_size 0.8
set pin_least_pitch 1.05

# routing
set signal_layers Metal1-Metal5
set clock_layers Metal3-Metal5

# scan
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chain_count 14
set scan_enable_port scan_en
set scan_in_bus chain_in
set scan_out_bus chain_out
# The synchronizer wrappers name their first stage "first", and no chain may end on one.
set synchronizer_first_stages {*.first *.first$*}

# placement
set place_density 0.55
set port_buffer sg13g2_buf_2
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# clock tree
# IHP's Liberty allows a fan-out of 8 on clock nets too, so leaf clusters stop at 8. The skew
# bound is the tree's own, under the 0.35 ns goal with OCV, and the slew bound keeps the SRAM
# hold padding near 1.1 ns.
set corners {slow fast}
set tree_leaf_size 8
set tree_max_skew 0.25
set tree_sink_slew 0.20
set stage_c_registers stage_c_*
set sram_clock_tolerance 0.08
set sram_clock_delay_cell sg13g2_buf_1
set insertion_limit 2.7
set skew_limit 0.5
set skew_goal 0.35

# timing repair
# Hold into the SRAMs is repaired with 0.15 ns in hand, because 0.10 ns left only 0.024 ns
# at sign-off's fast corner with minimum RC (A_DIN of a data SRAM). Sign-off's extraction
# at slow with maximum RC read setup up to 0.4 ns worse than the global-route estimates on the
# long service nets (test_mode to the 288 bypass muxes, rst_n), so global-route repair keeps
# that much in hand.
set hold_margin 0.15
set setup_margin_tree 0.20
set setup_margin_routed 0.40

# global routing
# Metal1 to Metal3 carry the cells' pin access and are cut most. Metal5 also carries the SRAM
# straps.
set layer_adjustments {Metal1 0.30 Metal2 0.30 Metal3 0.30 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# fill
# Plain fillers only: decap cells break the kit's rule M1.b.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
