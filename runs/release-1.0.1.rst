Release 1.0.1: the clean-checkout sign-off run
==============================================

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
``dd87cb0``, beside the locked limits, rebuilt both levels and ran every step
without a stop (about 115 minutes, beside other runs on the machine). The
step lines, and the sign-off command's verdicts, as the run printed them
(the FAIL lines under a passing step are its cases, which must fail)::

    pass  partition layout (48 s)
    pass  partition sign-off (551 s)
            SIGNOFF PASS l2_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
    pass  tile layout (89 s)
    pass  tile sign-off (4035 s)
            SIGNOFF PASS l2_data_tile: 31 passed; not applicable: frozen, rebuilt, faults
    pass  partition clock tree (1 s)
    pass  partition views by mode (3 s)
    pass  tile checks (35 s)
    pass  tile check cases (23 s)
    pass  scan flush (17 s)
    pass  scan capture (33 s)
    pass  rate mux restarts (14 s)
    pass  four-state reset (1 s)
    pass  timing exceptions (20 s)
    pass  hand-off views (118 s)
    miss  pll_clk stopped in a switch (listed, log build/signoff_steps/pll_clk_stopped_in_a_switch.log)
            switch stops: 92 stops, 1840 restarts, 27 errors
    14 passed, 0 failed

    l2_data_tile
    PASS  crossings    14 of 14 items passed, 102 s
    PASS  slack        84 of 84 items passed, 263 s
    PASS  lvs          10 of 10 items passed, 785 s
    PASS  drc          3 of 3 items passed, 4031 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

``lock``, ``goals`` and ``record`` were judged at both levels. The layouts are
those on which the tile's figures were recorded (scripts of commit
``58df434``): the partition's layout is that of release 1.0, and the tile's
database of the release run is byte for byte the one of the working build.
The tile's DRC and LVS ran on the GDS with one definition a cell.

An earlier run of commit ``5749f80`` failed the tile's ``crossings`` check,
and only that of the checks it reached: with the running leg's enable free,
sign-off now saw each leg's enable enter the other leg's synchronizer, which
the case values had hidden. Commit ``dd87cb0`` lists them as synchronizer
crossings, and the run above was made on it.

The listed miss is the open defect of run record *l2_data_tile: pll_clk
stopped inside a switch*. It runs after the steps and does not count among
them.

Figures
-------

=============================================== ============== ================
figure                                          release 1.0    release 1.0.1
=============================================== ============== ================
tile setup, worst (full, slow), ns              +0.260         +0.313
tile hold, worst (shift, fast), ns              +0.070         +0.077
rate mux gating hold, full / safe, fast, ns     not timed      +0.143 / +0.125
tile skew, flat, ``pll_clk`` leg, ns            0.683          0.471
tile insertion, ``pll_clk`` / ``ref_clk``, ns   4.036 / 3.872  3.784 / 3.635
flat setup, full at slow, ns                    +0.169         +0.217
tile IR drop                                    1.29%          1.34% (16.0 mV)
tile GDS cells (renamed)                        441 (201)      241 (0)
top's placed cells                              9,418          9,375
=============================================== ============== ================

The partition's figures are those of release 1.0. CI passed on commit
``5749f80``, whose tree differs from ``dd87cb0`` only in the tile's sign-off
configuration, which CI reads for its constraints and function runs.

Points of the release
---------------------

===================================== ========= ===========================================================
point                                 answer    where
===================================== ========= ===========================================================
lock with the ECO limits              fixed     both ECO limits files copied in and judged by ``lock``
rate mux leg gates timed              fixed     exceptions document, *Case values*; run record
                                                *l2_data_tile: rate mux leg gates timed*
allow pin held, with an assertion     fixed     run record *l2_data_tile: PLL leg allow pin asserted*
hidden endpoints within one clock     fixed     exceptions document: none listed on these layouts
tile skew margin                      fixed     run record *l2_data_tile: top clock tree aimed at the
                                                partitions' sinks* (0.683 to 0.471 ns)
figures within a partition            fixed     README, table of targets (in the tile and alone)
one definition a cell in the GDS      fixed     run record *l2_data_tile: one definition of each cell in
                                                the GDS*; integration notes, *Hand-off views*
review case R17                       fixed     design review, *Cases of the late releases*
===================================== ========= ===========================================================

A defect found by a probe during this release is open and listed: run record
*l2_data_tile: pll_clk stopped inside a switch*.
