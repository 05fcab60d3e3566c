# Layout settings of the 125 MHz grade (release 2.0), in one place. Each level's config.tcl
# sources this file after its own settings, so a setting here overrides the 115 MHz value.

switch $design {
    l2_bank {
        # outline
        # The grade is a drop-in for the 115 MHz one, so the partition keeps 260 rows and its
        # 2,010.00 x 990.36 um die whatever the netlist's size. Growth goes into utilization.
        set fixed_rows 260

        # repair on extracted wires
        set post_route_setup_margin 0.10
        set post_route_hold_margin 0.10
    }
    l2_data_tile {
        # outline
        # The bounding square of the 115 MHz grade. The floorplan stops if the partition's
        # width would give another.
        set fixed_side 4294.08

        # repair on extracted wires
        set post_route_setup_margin 0.10
        set post_route_hold_margin 0.05
    }
}
