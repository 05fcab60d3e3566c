Release 2.1: the clean-checkout sign-off run
============================================

Release 2.1 is the tape-out base of the 125 MHz grade: 2.0's sources laid
out again from synthesis with spare cells, with the top's IR drop fed at its
outline (plan, *Spare cells*; run records *Layouts of release 2.1 (spare
cells)* and *IR drop fed at the outline*). ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of commit ``c0ff345``, beside
the locked limits, built the 115 MHz layouts that the grade's ports, pins and
outline are held to, built the 1.2 layouts that the clock analyses compare
against, staged 2.1's sources in ``build/g21``, built both levels from
synthesis to GDS, signed off ``l2_bank_125_spare`` whole and then
``l2_data_tile_125_spare``, and ran every project check of the grade on the
2.1 layouts, with the spare reach, IR feed and digest steps. It took
5,610 s. The step lines and the sign-off verdicts as the run printed them
(the extraction steps' partial verdicts, and the FAIL lines under a passing
step, which are its cases and must fail, are left out here)::

    pass  115 MHz layouts (156 s)
    pass  1.2 layouts (269 s)
    pass  grade sources (0 s)
    pass  partition layout (66 s)
    pass  partition sign-off (590 s)
            SIGNOFF PASS l2_bank_125_spare: 31 passed; not applicable: rebuilt, levels, faults
    pass  tile layout (105 s)
    pass  tile sign-off (3897 s)
            SIGNOFF PASS l2_data_tile_125_spare: 32 passed; not applicable: rebuilt, faults
    pass  partition clock tree (1 s)
    pass  partition views by mode (3 s)
    pass  tile checks (50 s)
    pass  tile check cases (32 s)
    pass  scan flush (24 s)
    pass  scan capture (29 s)
    pass  rate mux restarts (23 s)
    pass  pll_clk stopped in a switch (38 s)
    pass  random starts (99 s)
    pass  switch stops at the ports (25 s)
    pass  error row (0 s)
    pass  four-state reset (1 s)
    pass  timing exceptions (35 s)
    pass  hand-off views (143 s)
    pass  rate mux window (8 s)
    pass  l2_clk phases (5 s)
    pass  SRAM clock plan (3 s)
    pass  spare reach (6 s)
    pass  IR drop feed (1 s)
    pass  2.1 digest (0 s)
    27 passed, 0 failed

``lock``, ``goals``, ``record`` and ``frozen`` were judged at both levels,
and ``levels`` at the tile, which read the partition's run in the same
build. The final databases and GDS of both levels and the partition's slow
view are byte for byte those of the working build that the run record of the
2.1 layouts describes, so its figures are the release's.

Sign-off's figures, as the two runs printed them:

====================== ============================== ==============================
figure                 ``l2_bank_125_spare``          ``l2_data_tile_125_spare``
====================== ============================== ==============================
setup slack (worst)    +0.1123 ns                     +0.7259 ns
hold slack (worst)     +0.1325 ns                     +0.0680 ns
power                  30.587 mW                      129.47 mW
IR drop                0.069%                         0.634%, fed at the outline
synthesized cells      10,752                         4,600 (partitions not counted)
placed cells           18,203 (48 spares)             9,313 (50 spares)
timed endpoints        21,531                         15,360
excepted endpoints     0 of 5 exceptions              5,406 under 38 exceptions
die area               1,990,624 um2                  18,439,123 um2
====================== ============================== ==============================

The project's checks gave, in the same run: flat timing of the tile at slow
+0.112 / +1.281 / +1.416 ns setup in ``full`` / ``safe`` / ``shift``, hold
+0.068 ns at fast; tile skew 0.519 ns (``pll_clk``) and 0.515 ns
(``ref_clk``) over 13,253 sinks; insertion 3.916 and 3.818 ns from the
ports; partition clock pins and ``l2_clk`` within 0.046 ns; channels 20 um;
partition utilization 52.8%. The SRAM read path keeps +0.112 ns at slow. The
``l2_clk`` phases at the pin are 3.975 ns and more with one derate on both
edges (3.725 ns cross-derated at slow, the listed miss), and the input duty
must be 49.06% to 51.29%. The stop detector's window is -0.234 to +0.770 ns
at slow and -0.101 to +0.323 ns at fast. Every spare group is within its
reach, and the rate mux group's latch and clock gate lead the leg gate's
clock pin by 0.162 ns at slow and 0.067 ns at fast. The 285 feed points of
the top's sign-off are the layout's. Every simulation ran ``pll_clk`` at
8.0 ns; the partition bench's ERROR_ROW test returns to 8.696 ns after its
scan step, as the locked bench does.

The base of later changes
-------------------------

The step *2.1 digest* (``make g21_digest``) wrote the sha256 of the final
databases and GDS of both levels, which ``release-2.1.sha256`` holds as
written. Any later build of 2.1 is compared with it before a metal-only
change starts from it::

    380e3db29ad33a91a176261f2e3c3d7e62fa349025e74eed600a227c754f6999  l2_bank/final/l2_bank.odb
    5c993650beaef495ab385ab0736f65dcf6815f27e1aa8d395627d38086b68214  l2_bank/final/l2_bank.gds
    6054df50619c298cc765bb86ada6dedb3209e3a0571e5d58c2890901b2a0dfb4  l2_data_tile/final/l2_data_tile.odb
    e1194f1931f18278c3296b88e691d938d19cf497d821918b6ef41f64c41bcfed  l2_data_tile/final/l2_data_tile.gds

The hand-off set (step *hand-off views*) is in ``build/handoff_2_1`` with
its read-back, and the exception tables of the step *timing exceptions* are
in ``doc/exceptions_2_1.rst``.

The first attempt
-----------------

The same command on a clean checkout of commit ``6b16ba2`` was stopped
during its first step, once the working build showed that two of its later
steps would fail on the layouts it was building: the tile checks counted the
spare cells' open outputs as drivers without parasitics, and the scan codec
group's reach exceeded its bound. Commit ``c0ff345`` fixes both (run record
of the 2.1 layouts). That attempt signed off nothing and is not the release
run.

Release 2.0 from the same checkout
----------------------------------

After the run above, ``make signoff_2_0 SIGNOFF_ARGS=--release`` ran in the
same checkout and build (4,856 s; its step logs go to
``build/signoff_steps_2_0``). It builds and signs off release 2.0 from 2.0's
files in ``build/g125``, so 2.1's patches do not reach it::

    pass  115 MHz layouts (4 s)
    pass  1.2 layouts (225 s)
    pass  grade sources (0 s)
    pass  partition layout (68 s)
    pass  partition sign-off (575 s)
            SIGNOFF PASS l2_bank_125: 31 passed; not applicable: rebuilt, levels, faults
    pass  tile layout (91 s)
    pass  tile sign-off (3391 s)
            SIGNOFF PASS l2_data_tile_125: 32 passed; not applicable: rebuilt, faults
    pass  partition clock tree (2 s)
    pass  partition views by mode (3 s)
    pass  tile checks (47 s)
    pass  tile check cases (29 s)
    pass  scan flush (21 s)
    pass  scan capture (30 s)
    pass  rate mux restarts (28 s)
    pass  pll_clk stopped in a switch (50 s)
    pass  random starts (90 s)
    pass  switch stops at the ports (14 s)
    pass  error row (1 s)
    pass  four-state reset (0 s)
    pass  timing exceptions (29 s)
    pass  hand-off views (140 s)
    pass  rate mux window (9 s)
    pass  l2_clk phases (7 s)
    pass  SRAM clock plan (2 s)
    24 passed, 0 failed

The final databases and GDS of both 2.0 levels are byte for byte those of
2.0's own release run. ``make signoff_1_2``, ``make signoff_1_1`` and ``make
signoff_1_0_1`` were not run for 2.1; the 1.2 layouts were rebuilt by the
step *1.2 layouts* of both runs and not signed off.

Continuous integration (``.ci/run`` with ``HOME`` unset) passed 13 of 13 on a
clean clone of the release commit ``c0ff345`` (477 s), and on
a clean clone of main at ``ab257e8`` (436 s), which adds only records to
``c0ff345``.
