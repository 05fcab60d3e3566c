Release 2.0: the clean-checkout sign-off run
============================================

Release 2.0 is the 125 MHz grade: the sources of release 1.2 laid out again
from synthesis with ``pll_clk`` at 8.0 ns (plan, *125 MHz grade*).
``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
``0b6c21b``, beside the locked limits, built the 115 MHz layouts that the
grade's ports, pins and outline are held to, built the 1.2 layouts that the
clock analyses compare against, staged the grade's sources, built both levels
of the grade from synthesis to GDS, signed off ``l2_bank_125`` whole and then
``l2_data_tile_125``, and ran every project check on the 2.0 layouts and
sources. It took 5,241 s. The step lines and the sign-off command's verdicts,
as the run printed them (the extraction steps' partial verdicts, and the FAIL
lines under a passing step, which are its cases and must fail, are left out
here)::

    pass  115 MHz layouts (122 s)
    pass  1.2 layouts (206 s)
    pass  grade sources (0 s)
    pass  partition layout (68 s)
    pass  partition sign-off (539 s)
            SIGNOFF PASS l2_bank_125: 31 passed; not applicable: rebuilt, levels, faults
    pass  tile layout (86 s)
    pass  tile sign-off (3597 s)
            SIGNOFF PASS l2_data_tile_125: 32 passed; not applicable: rebuilt, faults
    pass  partition clock tree (1 s)
    pass  partition views by mode (4 s)
    pass  tile checks (46 s)
    pass  tile check cases (27 s)
    pass  scan flush (20 s)
    pass  scan capture (165 s)
    pass  rate mux restarts (22 s)
    pass  pll_clk stopped in a switch (39 s)
    pass  random starts (86 s)
    pass  switch stops at the ports (15 s)
    pass  error row (1 s)
    pass  four-state reset (0 s)
    pass  timing exceptions (29 s)
    pass  hand-off views (147 s)
    pass  rate mux window (11 s)
    pass  l2_clk phases (7 s)
    pass  SRAM clock plan (3 s)
    24 passed, 0 failed

``lock``, ``goals``, ``record`` and ``frozen`` were judged at both levels, and
``levels`` at the tile, which read the partition's run in the same build.
The final DEF, GDS and database of both levels, and the partition's slow
view, are byte for byte those of the working build that the run records
*Layouts of the 125 MHz grade* and *Clocks of the 125 MHz grade* describe.

Sign-off's figures, as the two runs printed them:

====================== ============================== ==============================
figure                 ``l2_bank_125``                ``l2_data_tile_125``
====================== ============================== ==============================
setup slack (worst)    +0.1007 ns                     +0.6935 ns
hold slack (worst)     +0.1375 ns                     +0.0694 ns
power                  30.613 mW                      129.64 mW
synthesized cells      10,752                         4,611 (partitions not counted)
timed endpoints        21,531                         15,360
excepted endpoints     0 of 5 exceptions              5,406 under 38 exceptions
die area               1,990,624 um2                  18,439,123 um2
====================== ============================== ==============================

The project's checks gave, in the same run: flat timing of the tile at slow
+0.100 / +1.393 / +1.104 ns setup in ``full`` / ``safe`` / ``shift``, hold
+0.070 ns at fast (``shift``); tile skew 0.530 ns (``pll_clk``) and 0.527 ns
(``ref_clk``) over 13,235 sinks; insertion 3.921 and 3.825 ns from the ports;
each partition 1.523 ns of insertion and 0.278 ns of skew in the tile (1.506
and 0.241 ns alone); partition clock pins and ``l2_clk`` within 0.047 ns;
channels 20 um; partition utilization 52.8%. The SRAM read path keeps +0.100
ns at slow, with the SRAM clock pins -0.076 to +0.018 ns from the stage-C mean
and the partition's skew with them 0.248 ns. The stops inside a switch failed
0 of 2,940 restarts on the grade's sources and its netlist at the ports, and
21 on 1.1's rate mux, the case. Every simulation of the grade ran ``pll_clk``
at 8.0 ns; the partition bench's ERROR_ROW test returns to 8.696 ns after its
scan step, as the locked bench does.

The first attempt
-----------------

The same command on a clean checkout of commit ``539dcfd`` failed two of its
23 steps, *rate mux window* and *l2_clk phases*. Their figures before the
grade come from release 1.2's top and 1.1's partition views, which only
``make signoff_1_2`` built, so the sessions of 1.2 stopped on a missing
``build/eco/l2_bank/views/l2_bank_slow.lib``. The grade's own figures of both
steps were written and were the same as those above. Commit ``0b6c21b`` adds
the step *1.2 layouts* (``make g125_before_layouts``), which builds them as
``make signoff_1_2`` does without signing them off. Every other step of that
attempt passed, with the same sign-off verdicts and layouts byte for byte
those of the run above, and ``make signoff_1_2 SIGNOFF_ARGS=--release`` then
passed its 25 steps in that checkout (4,953 s). That attempt is not the
release run.

Release 1.2 from the same checkout
----------------------------------

After the run above, ``make signoff_1_2 SIGNOFF_ARGS=--release
SIGNOFF_OUT=build/signoff_steps_1_2`` ran in the same checkout and build
(5,112 s; the output folder only keeps the step logs of the 2.0 run apart).
It builds and signs off release 1.2 from 1.2's patches and constraints, so
the grade's files do not reach it::

    pass  partition layout (2 s)
    pass  partition extraction (55 s)
    pass  partition ECO (20 s)
    pass  partition ECO sign-off (508 s)
            SIGNOFF PASS l2_bank_eco: 31 passed; not applicable: rebuilt, levels, faults
    pass  tile layout (2 s)
    pass  tile extraction (48 s)
    pass  tile ECO of 1.1 (43 s)
    pass  tile ECO of 1.1 extraction (58 s)
    pass  tile ECO of 1.2 (40 s)
    pass  tile ECO of 1.2 sign-off (3778 s)
            SIGNOFF PASS l2_data_tile_eco2: 32 passed; not applicable: rebuilt, faults
    pass  partition clock tree (2 s)
    pass  partition views by mode (11 s)
    pass  tile checks (51 s)
    pass  tile check cases (31 s)
    pass  scan flush (19 s)
    pass  scan capture (145 s)
    pass  rate mux restarts (15 s)
    pass  pll_clk stopped in a switch (30 s)
    pass  random starts (46 s)
    pass  switch stops at the ports (16 s)
    pass  error row (0 s)
    pass  four-state reset (1 s)
    pass  timing exceptions (32 s)
    pass  rate mux window (3 s)
    pass  hand-off views (156 s)
    25 passed, 0 failed

The layouts that the 2.0 run's step *1.2 layouts* had built were found up to
date and not rebuilt. The DEF and GDS of 1.2's changed top and of 1.1's
changed partition are byte for byte those of the release run of 1.2. The stops
inside a switch failed 0 of 2,760 restarts on the 1.2 sources (shortest
``l2_clk`` phase 4.348 ns), and the window run gave 1.2's figures
(-0.27 to +0.49 ns at slow, removal margin +1.373 ns).
``make signoff_1_1`` and ``make signoff_1_0_1`` were not run for this
release.

Continuous integration on the release commit
--------------------------------------------

``.ci/run`` on a clean clone of ``0b6c21b``, with HOME unset, passed 13 of 13
steps in 452 s.

Points of the release
---------------------

=============================================== =========== ==============================================
point                                           answer      where
=============================================== =========== ==============================================
drop-in: ports, pin order, macros, modes,       done        ``[frozen]`` of both levels against the 115
clocks, outline fixed in the grade's settings               MHz layouts, ``grade125/settings.tcl``
growth into utilization, not the outline        done        52.8% per partition, ``die_area_um2`` goals
locked bench and model, one pending list        done        ``lock`` at both levels; no ``signoff/pending``
levels ``l2_bank_125``, ``l2_data_tile_125``    done        ``signoff/*_125.toml`` with the locked limits
every grade run at 8.0 ns                       done        the run above; ERROR_ROW after its scan step
                                                            at 8.696 ns is listed (README)
1.2, 1.1, 1.0.1 from the same checkout          1.2 run     ``make signoff_1_2`` above; ``make signoff_1_1``
                                                            and ``make signoff_1_0_1`` not run for 2.0
own build tree, no 1.x layout moved             done        ``build/g125``; the 1.2 layouts above are byte
                                                            for byte those of the 1.2 release run
1.2 layouts timed at 8.0 ns, by class           done        *Start at 8.0 ns* (``make g125_start``, not a
                                                            step of this run)
layouts from synthesis at 8.0 ns, settings in   done        *Layouts of the 125 MHz grade*,
one place, every stage's database saved                     ``grade125/settings.tcl``
SRAM clock plan from the kit's views            done        *SRAM clock plan of the 125 MHz grade*, step
                                                            *SRAM clock plan*
targets at 8.0 ns                               done        README targets table, from this run
RTL change only where layout cannot meet        none made   *Layouts of the 125 MHz grade*
rate mux analyses at 8.0 ns, both legs          done        *Clocks of the 125 MHz grade*, steps *rate
                                                            mux window* and *l2_clk phases*
``l2_clk`` phases and input duty                listed      3.986 ns and more with one derate, duty 48.93
                                                            to 51.23%; 3.737 ns cross-derated is listed
exceptions with reasons and endpoints; bounds   done        sign-off configurations, *Timing exceptions*
at most 7.0 ns and why                                      section *The 125 MHz grade*, and its tables
hand-off set with read-back                     done        step *hand-off views* (``build/handoff_2_0``),
                                                            integration notes *The 125 MHz grade*
``make signoff`` is 2.0, ``signoff_1_2`` 1.2    done        this record
records, pictures, README with both grades      done        ``runs/``, ``doc/l2_*_125.png``, README
review cases R23 to R27                         done        design review, *Cases of release 2.0*
=============================================== =========== ==============================================
