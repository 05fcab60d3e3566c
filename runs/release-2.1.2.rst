Release 2.1.2: the clean-checkout sign-off run
==============================================

Release 2.1.2 is 2.1.1's top with the reset and scan enable mend made by a
placement ECO (run record *Reset domains and the scan enable*), and 2.1's
partition unchanged. ``make signoff_2_1_2 SIGNOFF_ARGS=--release`` on a clean
checkout of commit ``33db520``, beside the locked limits, built the 115 MHz
and 1.2 layouts, staged 2.1's sources and built both levels of 2.1 to GDS,
compared them with the digest of 2.1's release, signed off
``l2_bank_125_spare`` whole, rebuilt 2.1.1's metal-only change, staged the
2.1.2 sources and synthesized the reference from them, ran the ECO on 2.1.1's
final top, signed off ``l2_data_tile_125_reset``, and ran the grade's checks
and the mend's own on the 2.1.2 layouts and sources. It took 5,178 s. The step
lines and the sign-off verdicts as the run printed them (the extraction
steps' partial verdicts, and the FAIL lines under a passing step, which are
its cases and must fail, are left out here)::

    pass  115 MHz layouts (134 s)
    pass  1.2 layouts (205 s)
    pass  2.1 sources (1 s)
    pass  2.1 partition layout (46 s)
    pass  partition sign-off (504 s)
            SIGNOFF PASS l2_bank_125_spare: 31 passed; not applicable: rebuilt, levels, faults
    pass  2.1 tile layout (83 s)
    pass  2.1 digest (1 s)
    pass  2.1.1 sources and reference synthesis (1 s)
    pass  metal-only change of 2.1.1 (31 s)
    pass  2.1.2 sources and reference synthesis (1 s)
    pass  placement ECO (28 s)
    pass  tile sign-off (3525 s)
            SIGNOFF PASS l2_data_tile_125_reset: 32 passed; not applicable: rebuilt, faults
    pass  scan enable gate (4 s)
    pass  reset crossings (23 s)
    pass  mend bench runs (3 s)
    pass  partition clock tree (0 s)
    pass  partition views by mode (3 s)
    pass  tile checks (36 s)
    pass  tile check cases (22 s)
    pass  scan flush (20 s)
    pass  scan capture (149 s)
    pass  rate mux restarts (27 s)
    pass  pll_clk stopped in a switch (43 s)
    pass  random starts (92 s)
    pass  switch stops at the ports (17 s)
    pass  error row (1 s)
    pass  four-state reset (1 s)
    pass  timing exceptions (26 s)
    pass  hand-off views (117 s)
    pass  rate mux window (12 s)
    pass  l2_clk phases (5 s)
    pass  SRAM clock plan (2 s)
    pass  IR drop feed (1 s)
    pass  runt timing simulation (14 s)
    34 passed, 0 failed

``lock``, ``goals``, ``record`` and ``frozen`` were judged at both levels,
and ``levels`` at the tile. The step *2.1 digest* found the rebuilt 2.1
equal to the digest of 2.1's release. The changed top's database and GDS are
byte for byte those of the working build that the run record of the mend
describes, and the partition's are 2.1's.

Sign-off's figures of the tile, as its run printed them::

    synth_cells=4549 die_area_um2=1.8439e+07 cell_area_um2=1.4461e+05
    wire_length_um=1.223e+06 power_mw=129.47 period_ns=8 setup_slack_ns=0.72594
    hold_slack_ns=0.057218 timed_endpoints=15270 exceptions=40 excepted_endpoints=5210
