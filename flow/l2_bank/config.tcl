# l2_bank layout settings

set design l2_bank
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set wide_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set narrow_macro RM_IHPSG13_1P_512x32_c2_bm_bist

# outline
# The width is the plan's, and the height gives 53% utilisation. From the first synthesis:
# 201,924 um2 of cells, plus 36,953 um2 for the scan swap (2,545 flops at 14.52 um2 each),
# plus 18,750 um2 (7.8%) that placement adds in ties, scan enable tree and repair, plus the
# macros' 680,130 um2, make 937,757 um2. At 53% that is a core of 1,769,353 um2, or 884.6 um
# over the 2,000.16 um core width; 234 rows give 884.52 um. Core margins are 10 sites and
# one row.
set die_width 2010.0
set die_height 892.08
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
set place_density 0.60
