Release 1.0: the clean-checkout sign-off run
============================================

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
``f3af247``, beside the locked limits, rebuilt both levels and ran every step
without a stop (69 minutes). The step lines, and the sign-off command's
verdict and figures for each level, as the run printed them::

    pass  partition layout (57 s)
    pass  partition sign-off (482 s)
            SIGNOFF PASS l2_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
    pass  tile layout (87 s)
    pass  tile sign-off (3253 s)
            SIGNOFF PASS l2_data_tile: 31 passed; not applicable: frozen, rebuilt, faults
    pass  partition clock tree (2 s)
    pass  partition views by mode (2 s)
    pass  tile checks (37 s)
    pass  tile check cases (23 s)
    pass  scan flush (16 s)
    pass  scan capture (66 s)
    pass  rate mux restarts (12 s)
    pass  four-state reset (1 s)
    pass  timing exceptions (22 s)
    pass  hand-off views (91 s)
    14 passed, 0 failed

    l2_bank
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        63 of 63 items passed, 237 s
    PASS  lvs          11 of 11 items passed, 339 s
    PASS  ir           2 of 2 items passed, 364 s
    PASS  drc          3 of 3 items passed, 408 s
    PASS  mutants      2 of 2 items passed, 480 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_tile_gbps=14.719 bench_read_latency_cycles=4 bench_l2_clk_min_phase_ns=4.348 synth_cells=10804 die_area_um2=1.9906e+06 core_area_um2=1.9658e+06 cell_area_um2=3.6325e+05 wire_length_um=1.8463e+06 power_mw=29.113 period_ns=8.696 setup_slack_ns=0.52783 hold_slack_ns=0.065342 timed_endpoints=21432 exceptions=5 excepted_endpoints=0

    l2_data_tile
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        72 of 72 items passed, 216 s
    PASS  ir           2 of 2 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 512 s
    PASS  lvs          10 of 10 items passed, 748 s
    PASS  drc          3 of 3 items passed, 3249 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_tile_gbps=14.719 bench_read_latency_cycles=4 bench_l2_clk_min_phase_ns=4.348 synth_cells=4608 die_area_um2=1.8439e+07 core_area_um2=1.8256e+07 cell_area_um2=1.45e+05 wire_length_um=1.2247e+06 power_mw=123.27 period_ns=8.696 setup_slack_ns=0.25981 hold_slack_ns=0.069509 timed_endpoints=15356 exceptions=38 excepted_endpoints=5402 max_delays_ns=8

At the release bars the extra bench of the partition does not count, so its
mutants are those of the tile bench alone (29 of 30 and 18 of 20). The
layouts are byte for byte those of the earlier release run at commit
``0e9c03a``, whose only failure was ``record``. The project checks' figures
are in the table of targets of release 1.0 in the release history (``history.rst``).
