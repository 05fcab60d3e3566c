Release 1.3: the clean-checkout sign-off run
============================================

Release 1.3 is 1.2's top with the reset and scan enable mend made by a
placement ECO (run record *Reset domains and the scan enable*), and 1.1's
partition unchanged. ``make signoff_1_3 SIGNOFF_ARGS=--release`` on a clean
checkout of commit ``f31ee59``, beside the locked limits, built the layouts of
1.0.1 and took sign-off's extraction of each, ran 1.1's ECOs and signed off
``l2_bank_eco`` whole, ran 1.2's ECO of the top, staged the 1.3 sources and
synthesized the reference from them, ran the ECO on 1.2's final top, signed
off ``l2_data_tile_eco3``, and ran 1.2's checks and the mend's own on the 1.3
layouts and sources. It took 4,577 s. The step lines and the sign-off
verdicts as the run printed them (the extraction steps' partial verdicts,
and the FAIL lines under a passing step, which are its cases and must fail,
are left out here)::

    pass  partition layout (54 s)
    pass  partition extraction (49 s)
    pass  partition ECO (21 s)
    pass  partition ECO sign-off (504 s)
            SIGNOFF PASS l2_bank_eco: 31 passed; not applicable: rebuilt, levels, faults
    pass  tile layout (77 s)
    pass  tile extraction (47 s)
    pass  tile ECO of 1.1 (42 s)
    pass  tile ECO of 1.1 extraction (51 s)
    pass  tile ECO of 1.2 (33 s)
    pass  tile ECO of 1.2 extraction (52 s)
    pass  tile ECO of 1.3 (28 s)
    pass  tile ECO of 1.3 sign-off (3158 s)
            SIGNOFF PASS l2_data_tile_eco3: 32 passed; not applicable: rebuilt, faults
    pass  partition clock tree (1 s)
    pass  partition views by mode (8 s)
    pass  tile checks (34 s)
    pass  tile check cases (21 s)
    pass  scan enable gate (0 s)
    pass  scan flush (17 s)
    pass  scan capture (186 s)
    pass  rate mux restarts (16 s)
    pass  pll_clk stopped in a switch (10 s)
    pass  mend tests (7 s)
    pass  reset crossings (21 s)
    pass  four-state reset (1 s)
    pass  timing exceptions (22 s)
    pass  rate mux window (1 s)
    pass  hand-off views (116 s)
    27 passed, 0 failed

``lock``, ``goals``, ``record`` and ``frozen`` were judged at both levels,
and ``levels`` at the tile. The changed top's database and GDS are byte for
byte those of the working build that the run record of the mend describes.

Sign-off's figures of the tile, as its run printed them::

    synth_cells=4541 die_area_um2=1.8439e+07 cell_area_um2=1.4407e+05
    wire_length_um=1.2328e+06 power_mw=123.53 period_ns=8.696 setup_slack_ns=0.30996
    hold_slack_ns=0.078124 timed_endpoints=15268 exceptions=38 excepted_endpoints=5204
