Release history of the tile
===========================

The tile has had eleven releases with a clean-checkout run. Release 1.0 was
the first signed off, 1.0.1 answered the points raised on it, 1.1 and 1.2
changed the routed databases by ECO, 2.0 laid out 1.2's sources again as the
125 MHz grade, 2.1 laid the grade out again with spare cells as its tape-out
base, 2.1.1 changed 2.1's top in metal and vias alone, and 3.0 is the
1,024-row derivative, laid out from synthesis with the reset and scan enable
mend, which 2.1.2 and 1.3 take by ECO of 2.1.1's and 1.2's tops. The
README gives only the current release of each grade, and this record keeps
the rest.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 8 10 60 22

   * - release
     - commit
     - what it is
     - sign-off
   * - 3.0
     - ``33db520``
     - the 1,024-row derivative at 115 MHz (``l2_bank_1024``,
       ``l2_data_tile_1024``), with the reset and scan enable mend
       (`release-3.0.rst <release-3.0.rst>`__)
     - ``make signoff``
   * - 2.1.2
     - ``33db520``
     - 2.1.1's top with the reset and scan enable mend by ECO
       (`release-2.1.2.rst <release-2.1.2.rst>`__,
       `reset-domains-and-scan-enable.rst <reset-domains-and-scan-enable.rst>`__)
     - ``make signoff_2_1_2``
   * - 1.3
     - ``f31ee59``
     - 1.2's top with the reset and scan enable mend by ECO
       (`release-1.3.rst <release-1.3.rst>`__,
       `reset-domains-and-scan-enable.rst <reset-domains-and-scan-enable.rst>`__)
     - ``make signoff_1_3``
   * - 2.1.1
     - ``53e278d``
     - 2.1 with the rate mux's low stop term held in a spare latch, a
       metal-only change of the top (`release-2.1.1.rst <release-2.1.1.rst>`__)
     - ``make signoff_2_1_1`` (``make signoff`` at ``53e278d``)
   * - 2.1
     - ``c0ff345``
     - the 125 MHz grade laid out again with spare cells, its top fed at the
       outline (`release-2.1.rst <release-2.1.rst>`__)
     - ``make signoff_2_1`` (``make signoff`` at ``c0ff345``)
   * - 2.0
     - ``0b6c21b``
     - the 125 MHz grade: the 1.2 sources laid out again with ``pll_clk`` at
       8.0 ns (`release-2.0.rst <release-2.0.rst>`__)
     - ``make signoff_2_0`` (``make signoff`` at ``0b6c21b``)
   * - 1.2
     - ``eb04143``
     - 1.1 with the rate mux's stop inside a switch fixed by a second ECO of
       the top
     - ``make signoff_1_2`` (``make signoff`` at ``eb04143``)
   * - 1.1
     - ``1194b58``
     - 1.0.1 with ``ERROR_ROW`` at bank-window offset 0x03, added by ECO to
       the routed databases of both levels
     - ``make signoff_1_1``
   * - 1.0.1
     - ``dd87cb0``
     - 1.0 with the rate mux leg gates timed, the tile skew margin restored and
       one definition a cell in the tile GDS
     - ``make signoff_1_0_1``
   * - 1.0
     - ``f3af247``
     - the first signed-off release (`release-1.0.rst <release-1.0.rst>`__)
     -

Each release was signed off by one uninterrupted ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of its commit, with the locked
limits beside the project: both levels rebuilt from the committed scripts,
the sign-off command at its release bars, and every project check. Release
2.0's run passed all 24 steps in 5,241 s, and ``make signoff_1_2`` then
passed its 25 steps in the same checkout (5,112 s). Release 1.2's run passed
all 25 steps in 4,924 s, and ``make signoff_1_1`` then passed its 17 steps in
the same checkout, with its listed miss. Commits after 2.0's change
documents, run records and a check that the release run does not call. Two
rate mux scripts that it calls gained a corner option whose default leaves
them as they were. Releases 1.0.1 and 1.1 are still built and signed off from
the same checkout by ``make signoff_1_0_1`` and ``make signoff_1_1``, from the
released sources and constraints and their own patches. They were not run
again for 2.0.

Release 2.0: the 125 MHz grade
------------------------------

The grade is the design of release 1.2 laid out again from synthesis with
``pll_clk`` at 8.0 ns, a drop-in with the same ports, pin order, outline,
macros, modes and behaviour. Its sources are 1.2's copy with the grade's own
patches and settings in ``grade125/``, built in ``build/g125`` (``make
g125_source``), so every 1.x target still builds its layouts from its own
files. The grade's constraints differ from 1.2's in the period (8.0 ns, 0.24
ns setup uncertainty), the tile's bank budget (3.2 ns), every crossing bound
(7.0 ns), and the partition's bank ports, which now count from its clock pin,
as the controller's ``l2_clk`` does. The flow adds a setup and hold repair on
the routed layout's own extraction, and fixes the partition at 260 rows.

The release run (``make signoff SIGNOFF_ARGS=--release`` on a clean checkout
of ``0b6c21b``, `release-2.0.rst <release-2.0.rst>`__) signed off both levels,
and every project check passed on the 2.0 layouts and sources:

==================== ===================================================== ===================
level                verdict                                               run
==================== ===================================================== ===================
``l2_bank_125``      SIGNOFF PASS, 31 checks passed, 539 s                 release run of 2.0
``l2_data_tile_125`` SIGNOFF PASS, 32 checks passed, levels, goals, record release run of 2.0
                     and frozen judged, 3,597 s
==================== ===================================================== ===================

The project's own checks of the grade (clock tree, views, tile checks with
flat timing, scan flush and capture, rate mux restarts, stops inside a
switch, random starts, ERROR_ROW, four-state reset, exception endpoints,
hand-off set, rate mux window, ``l2_clk`` phases, SRAM clock plan) are the
release run's steps from *partition clock tree* on, and also ``make
g125_checks`` on a built tree. The grade's run records are
`start at 8.0 ns <l2_data_tile-125-start.rst>`__,
`layouts <l2_data_tile-125-layout.rst>`__,
`clocks <l2_data_tile-125-clocks.rst>`__ and
`SRAM clock plan <l2_bank-125-sram-clock.rst>`__. Its exception tables are in
the document *Timing exceptions of the 125 MHz grade*
(`exceptions_125.rst <../doc/exceptions_125.rst>`__), and its layout picture
is `l2_data_tile_125.png <../doc/l2_data_tile_125.png>`__.

Release 1.2
-----------

Release 1.2 fixes a defect of the rate mux found after release 1.0.1. A
``pll_clk`` that stopped inside a switch to ``pll_clk`` could leave the
``pll_clk`` leg's synchronizer of the ``ref_clk`` leg's enable with a stale
value, and at the restart pass a ``pll_clk`` pulse beside the open ``ref_clk``
leg, with ``l2_clk`` low phases down to 0.206 ns against the interface's 3.9
ns. The stop flag now also sets that synchronizer to "the ``ref_clk`` leg is
off" (`l2_data_tile-switch-stop.rst <l2_data_tile-switch-stop.rst>`__, plan
*A stop inside a switch*). The layouts of 1.1 are frozen, so the fix is a
second ECO of the top:

- The RTL, bench and constraint changes are their own patch set in
  ``eco/1.2/``, which make applies after 1.1's patches to a copy in
  ``build/eco2/src``. Release 1.1 still builds from its own patches alone.
- ``flow/l2_data_tile/eco_rate_mux.tcl`` runs on 1.1's changed top. It finds
  the synchronizer, the stop flag's net and the inverter ahead of the first
  flop by query, moves the flops' clears from the tie to the flag's net and
  the first flop's D ahead of the inverter, and adds one inverter at the
  output. The flops keep their places and clock pins, and no clock net
  changes (``make eco2_wire_changes``). The equivalence tool proves the
  changed top equal to the reference synthesis of the 1.2 sources (``make
  eco2_equiv``).
- In the 1.2 constraints the stop flag's bound and hold false path name the
  flops they were written for, and the new clears have lines, a crossing
  entry and a reason of their own. Their release meets removal and recovery
  by +1.34 and +2.76 ns at slow (``make eco2_rate_mux_window``).
- ``make rate_switch_stop``, which failed on every earlier release, passes on
  the 1.2 sources and is a step of ``make signoff`` and of ``make ci``, with a
  case that fails on 1.1's rate mux. The test gained a hold that restarts
  ``pll_clk`` right after the stop flag, which found a second stale state of
  1.1 that the fix closes too. The random-start sweep (seeds 1 to 60), the
  same stops judged at the ports of the changed top's netlist, and mutants of
  the new clear are steps as well.

``make signoff`` at ``eb04143`` (``make signoff_1_2`` now) builds the layouts
of 1.0.1, runs 1.1's ECOs, signs off the partition's ECO whole, runs the
top's second ECO on 1.1's changed top, signs it off as
``l2_data_tile_eco2``, and runs every project check on the 1.2 layouts and
sources. The ECO and its figures are in
`release-1.2-eco.rst <release-1.2-eco.rst>`__, and the release run in
`release-1.2.rst <release-1.2.rst>`__.

===================== ===================================================== ==========================================
level                 verdict                                               run
===================== ===================================================== ==========================================
``l2_bank_eco``       SIGNOFF PASS, 31 checks passed, release bars, 623 s   whole run in ``make signoff`` at ``eb04143``
``l2_data_tile_eco2`` SIGNOFF PASS, 32 checks passed, release bars, 3,471 s whole run in ``make signoff`` at ``eb04143``
===================== ===================================================== ==========================================

Release 1.2 also closes three points left open in 1.1: the changed
partition's ``safe`` and ``shift`` views are written and held to its
full-mode views (``make eco_view_arcs``), the tile model's pessimism on the
bank ports is measured again on the views that 1.1 and 1.2 hand over
(integration notes), and the partition bench reads ``ERROR_ROW`` after a
response with corrected and uncorrectable words together and after scan test
and the core reset (``make eco2_error_row``).

On releases 1.0, 1.0.1 and 1.1 the defect broke the interface's 3.9 ns bound,
and ``make rate_switch_stop`` stays a listed miss of ``make signoff_1_0_1``
and ``make signoff_1_1``. On the 1.2 sources the test passes, with 0 of 2,760
restarts failing, in the release run (`release-1.2.rst <release-1.2.rst>`__).

Release 1.1
-----------

Release 1.1 adds ``ERROR_ROW`` to each bank window: the row of the latest
mission read that carried a corrected or an uncorrectable error, and a flag
for each kind, cleared with its counter (interface, *Error row*). Software
that scrubs the arrays needs the row to rewrite. The layouts of 1.0.1 are
frozen, so the change is an engineering change order on their routed
databases:

- The RTL, model and bench changes are patches in ``eco/``, which make
  applies to a copy in ``build/eco/src``. The released files stay as they
  are, so ``make signoff_1_0_1`` still rebuilds and signs off release 1.0.1.
- The reference synthesis of the patched copy gives each level's reference
  netlist, and the equivalence tool proves each ECO'd netlist equal to it
  (``make eco_equiv``).
- ``flow/l2_bank/eco.tcl`` adds 11 scan registers and 37 cells to the
  partition's released database, and ``flow/l2_data_tile/eco.tcl`` five gates
  to the top's window decode, which it finds by what the net computes. Both
  place only the new cells, reroute only the changed nets and keep every
  released cell, pin and the clock tree in place (sign-off's ``frozen``).
- The partition's views are written again from the changed layout, and its
  abstract keeps every pin of 1.0.1. ``make eco_handoff`` writes the hand-off
  set of 1.1 into ``build/handoff_1_1/``.

``make signoff_1_1`` builds the layouts of 1.0.1, takes sign-off's
extraction of each, runs both ECOs, signs off the partition's ECO whole
before the tile's, and runs every project check on the changed layouts and
patched sources. The ECO and its figures are in
`release-1.1-eco.rst <release-1.1-eco.rst>`__, and the release run in
`release-1.1.rst <release-1.1.rst>`__.

==================== ===================================================== ==========================================
level                verdict                                               run
==================== ===================================================== ==========================================
``l2_bank_eco``      SIGNOFF PASS, 31 checks passed, release bars, 474 s   whole run in ``make signoff`` at ``1194b58``
``l2_data_tile_eco`` SIGNOFF PASS, 32 checks passed, release bars, 3,157 s whole run in ``make signoff`` at ``1194b58``
==================== ===================================================== ==========================================

Release 1.0.1
-------------

Release 1.0.1 keeps the RTL and the partition layout of 1.0, and answers the
points raised on 1.0 (`release-1.0.1.rst <release-1.0.1.rst>`__):

- The clock gating checks of the rate mux's running leg are timed: the
  ``pll_clk`` leg's in ``full`` and the ``ref_clk`` leg's in ``safe``, with
  hold +0.143 and +0.125 ns at fast. The ``pll_clk`` leg's allow pin, which
  the stop detector drives from the ``ref_clk`` side, is asserted by the
  testbench in every restart, rate switch and safe run (design review, case
  R17).
- The top's clock tree now aims its registers at the middle of the
  partitions' sink window, from the partition view, and the branch buffers
  stand at the partition pins. The tile skew fell from 0.683 to 0.471 ns.
- The tile GDS defines every cell once under its own name, and the hand-off
  read-back fails on a name defined twice or renamed.
- The targets table gives the insertion and skew of a partition as the flat
  tile reads them, beside the partition alone.

================ ===================================================== ==========================================
level            verdict                                               run
================ ===================================================== ==========================================
``l2_bank``      SIGNOFF PASS, 30 checks passed, release bars, 551 s   whole run in ``make signoff`` at ``dd87cb0``
``l2_data_tile`` SIGNOFF PASS, 31 checks passed, release bars, 4,035 s whole run in ``make signoff`` at ``dd87cb0``
================ ===================================================== ==========================================

``lock``, ``goals`` (the outline on ``die_area_um2``) and ``record``
(against ``runs/signoff.csv``) were judged at every level, and ``frozen`` at
the ECO'd ones. Nothing is pending.

Release 1.0
-----------

The first release froze the RTL at commit ``ae34317``. Two changes were made
after freeze, each for a test that failed on the frozen design (design
review, cases C1 and C3): the rate mux got a stop detector cleared by the
level of ``pll_clk``, and the reset of ``RATE`` and ``CAPTURE`` is held off
in test mode. ``FAIL_LOG_DEPTH`` is 6, the largest depth allowed, which
brings the partition nearest its cell estimate (plan, *Collar, ECC and clock
gates*). Releases 1.1 and 1.2 change the design by ECO only, and release 2.0
lays out 1.2's RTL again with no RTL change.

The release run of 1.0 (`release-1.0.rst <release-1.0.rst>`__) gave these
verdicts, and the figures of its own targets table below:

================ ===================================================== ==================================
level            verdict                                               run
================ ===================================================== ==================================
``l2_bank``      SIGNOFF PASS, 30 checks passed, release bars          whole run in ``make signoff``, 482 s
``l2_data_tile`` SIGNOFF PASS, 31 checks passed, release bars          whole run in ``make signoff``, 3,253 s
================ ===================================================== ==================================

Targets by release
------------------

Sign-off figures come from ``signoff run`` in the release runs above, the
others from the project's own checks in the same runs, named in the last
column. The switch-stop row of 1.0.1 and 1.1 is the test as release 1.2 runs
it, on their rate mux. Figures that rest on the SRAMs' Liberty views are as
good as those views, which the kit ships for all three corners.

.. list-table::
   :header-rows: 1
   :widths: 14 11 11 11 11 13 13 16

   * - target
     - specification
     - release 1.0.1
     - release 1.1
     - release 1.2
     - release 2.0 (8.0 ns)
     - release 2.1 (8.0 ns)
     - source
   * - throughput, all four banks
     - 14.7 GB/s (2.0: 15.99 GB/s)
     - 14.72 GB/s
     - 14.72 GB/s
     - 14.72 GB/s
     - 16.0 GB/s (spec 15.99)
     - 16.0 GB/s
     - testbench ``+test=workload``
   * - read latency
     - at most 7 cycles
     - 4 cycles
     - 4 cycles
     - 4 cycles
     - 4 cycles
     - 4 cycles
     - testbench, every run
   * - core-clock phase in 50 rate switches each way and 221 PLL starts
     - at least 3.9 ns
     - 4.348 ns
     - 4.348 ns
     - 4.348 ns
     - 4.000 ns in the bench, 3.986 ns at the pin from the layout (3.737 ns
       cross-derated, listed)
     - 4.000 ns in the bench; 3.975 ns at the pin from the layout (3.725 ns cross-derated, listed)
     - testbench ``+test=rate_switch``, ``+test=safe``, ``make rate_restart``
   * - core-clock phase with ``pll_clk`` stopped at every edge of a switch,
       2,760 restarts
     - at least 3.9 ns
     - 0.206 ns (fails)
     - 0.206 ns (fails)
     - 4.348 ns
     - 4.000 ns, 0 of 2,940 restarts fail
     - 4.000 ns, 0 of 2,940 restarts fail
     - ``make rate_switch_stop`` (1.2: ``make eco2_rate_switch_stop``, 2.0:
       ``make g125_rate_switch_stop``)
   * - requests or ring writes lost or repeated in rate switches
     - none
     - none
     - none
     - none
     - none
     - none
     - testbench ``+test=rate_switch``
   * - partition setup, full / safe / shift, slow with OCV
     - at least 0
     - +0.528 / +5.87 / +13.27 ns
     - +0.497 / +5.86 / +13.26 ns
     - +0.497 / +5.86 / +13.26 ns
     - +0.101 / +6.04 / +13.44 ns
     - +0.112 / +6.03 / +13.43 ns
     - partition sign-off
   * - partition hold, worst corner (fast)
     - at least 0
     - +0.065 ns
     - +0.065 ns
     - +0.065 ns
     - +0.137 ns
     - +0.133 ns
     - partition sign-off
   * - tile setup, full / safe / shift at slow (partitions by their views)
     - at least 0
     - +0.313 / +3.09 / +3.59 ns
     - +0.310 / +3.09 / +3.59 ns
     - +0.310 / +3.09 / +3.54 ns
     - +0.693 / +2.33 / +1.62 ns
     - +0.726 / +2.43 / +2.47 ns
     - tile sign-off
   * - tile hold, worst mode and corner (partitions by their views)
     - at least 0
     - +0.077 ns (shift, fast)
     - +0.077 ns (shift, fast)
     - +0.077 ns (shift, fast)
     - +0.069 ns (shift, fast)
     - +0.068 ns (shift, fast)
     - tile sign-off
   * - rate mux gating hold, full / safe at fast
     - at least 0
     - +0.143 / +0.125 ns
     - +0.143 / +0.125 ns
     - +0.143 / +0.136 ns
     - +0.180 / +0.127 ns
     - +0.145 / +0.127 ns
     - tile sign-off
   * - tile setup, full / safe / shift, slow, flat
     - at least 0
     - +0.217 / +2.292 / +3.594 ns
     - +0.214 / +2.292 / +3.492 ns
     - +0.214 / +2.292 / +3.492 ns
     - +0.100 / +1.393 / +1.104 ns
     - +0.112 / +1.281 / +1.416 ns
     - ``make flat_timing``
   * - tile hold, flat, slow / fast
     - at least 0
     - +0.270 / +0.065 ns
     - +0.270 / +0.065 ns
     - +0.270 / +0.065 ns
     - +0.248 / +0.070 ns
     - +0.249 / +0.068 ns
     - ``make flat_timing``
   * - partition utilization
     - 53%
     - 53.1%
     - 53.1%
     - 53.1%
     - 52.8%
     - 52.8% (52.85%)
     - partition sign-off, ``make partition_utilization``
   * - channels between partitions
     - at most 30 um
     - 20 um
     - 20 um
     - 20 um
     - 20 um
     - 20 um
     - ``make channel_width``
   * - insertion delay across the tile, pll_clk / ref_clk leg
     - at most 5.1 ns
     - 3.784 / 3.635 ns
     - 3.811 / 3.661 ns
     - 3.816 / 3.662 ns
     - 3.921 / 3.825 ns
     - 3.916 / 3.818 ns
     - ``make clock_skew``
   * - insertion delay within a partition, in the tile (partition alone)
     - at most 2.7 ns
     - 1.498 ns (1.474 ns)
     - 1.525 ns (1.500 ns)
     - 1.525 ns (1.500 ns)
     - 1.523 ns (1.506 ns)
     - 1.463 ns (1.440 ns)
     - ``make clock_skew`` (``make check_clock``)
   * - skew across the tile, slow with OCV
     - at most 0.7 ns
     - 0.471 ns
     - 0.495 ns
     - 0.495 ns
     - 0.530 ns
     - 0.519 ns
     - ``make clock_skew``
   * - skew within a partition, in the tile (partition alone), slow with OCV
     - at most 0.5 ns (goal 0.35)
     - 0.281 ns (0.215 ns)
     - 0.304 ns (0.242 ns)
     - 0.304 ns (0.242 ns)
     - 0.278 ns (0.241 ns)
     - 0.288 ns (0.242 ns)
     - ``make clock_skew`` (``make check_clock``)
   * - partition clock pins against each other and l2_clk
     - within 0.1 ns
     - 0.047 ns
     - 0.047 ns
     - 0.047 ns
     - 0.047 ns
     - 0.046 ns
     - ``make clock_skew``
   * - static IR drop, partition share
     - at most 1.5%
     - 0.045%
     - 0.045%
     - 0.045%
     - 0.046% (limit 1.0%)
     - 0.068% (limit 1.0%)
     - partition sign-off
   * - static IR drop, tile share
     - at most 1.5%
     - 1.34% (16.0 mV)
     - 1.34% (16.0 mV)
     - 1.34% (16.0 mV)
     - 1.48% (17.7 mV, limit 2.0%)
     - 0.63% (7.6 mV, limit 2.0%), fed at the outline
     - tile sign-off
   * - outline, partition / tile bounding square
     - at most 1,991,000 / 18,440,000 um2
     - 1,990,624 / 18,439,123 um2
     - 1,990,624 / 18,439,123 um2
     - 1,990,624 / 18,439,123 um2
     - 1,990,624 / 18,439,123 um2
     - 1,990,624 / 18,439,123 um2
     - sign-off goals
   * - cells, partition (four placed)
     - about 16,000 each
     - 10,804 synthesized, 18,090 placed
     - 10,903 synthesized, 18,138 placed
     - 10,903 synthesized, 18,138 placed
     - 10,752 synthesized, 18,148 placed
     - 10,752 synthesized, 18,203 placed with 48 spares
     - partition sign-off
   * - cells, top's own
     - about 14,000
     - 4,608 synthesized, 9,375 placed
     - 4,603 synthesized, 9,380 placed
     - 4,600 synthesized, 9,381 placed
     - 4,611 synthesized, 9,248 placed
     - 4,600 synthesized, 9,313 placed with 50 spares
     - tile sign-off
   * - DRC and LVS, partition
     - clean
     - clean (kit deck with extra rules)
     - clean
     - clean
     - clean
     - clean
     - partition sign-off
   * - DRC and LVS, tile
     - clean
     - clean (kit deck with extra rules)
     - clean
     - clean
     - clean
     - clean
     - tile sign-off

The tile skew keeps 0.23 ns of margin in 1.0.1 and 0.21 ns after the ECOs.
The worst hold is +0.065 ns in the partition and flat, and +0.077 ns at the
tile, on the 115 MHz releases.

Targets of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 had a targets table of its own, from its release run at
``f3af247``. Its rows differ a little from the later table: the insertion and
skew of a partition are given alone only, and the whole tile's cell count has
a row.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - target
     - specification
     - release 1.0
     - source
   * - throughput, all four banks
     - 14.7 GB/s
     - 14.72 GB/s
     - testbench ``+test=workload``
   * - read latency
     - at most 7 cycles
     - 4 cycles
     - testbench, every run
   * - core-clock phase in 50 rate switches each way and 221 PLL starts
     - at least 3.9 ns
     - 4.348 ns
     - testbench ``+test=rate_switch``, ``+test=safe``, ``make rate_restart``
   * - requests or ring writes lost or repeated in rate switches
     - none
     - none
     - testbench ``+test=rate_switch``
   * - partition setup, full / safe / shift, slow with OCV
     - at least 0
     - +0.528 / +5.87 / +13.27 ns
     - partition sign-off
   * - partition hold, worst corner (fast)
     - at least 0
     - +0.065 ns
     - partition sign-off
   * - tile setup, full / safe / shift at slow (partitions by their views)
     - at least 0
     - +0.260 / +3.03 / +3.06 ns
     - tile sign-off
   * - tile hold, worst mode and corner (partitions by their views)
     - at least 0
     - +0.070 ns (shift, fast)
     - tile sign-off
   * - tile setup, full / safe / shift, slow, flat
     - at least 0
     - +0.169 / +1.938 / +2.008 ns
     - ``make flat_timing``
   * - tile hold, flat, slow / fast
     - at least 0
     - +0.253 / +0.065 ns
     - ``make flat_timing``
   * - partition utilization
     - 53%
     - 53.1%
     - partition sign-off, ``make partition_utilization``
   * - channels between partitions
     - at most 30 um
     - 20 um
     - ``make channel_width``
   * - insertion delay across the tile, pll_clk / ref_clk leg
     - at most 5.1 ns
     - 4.036 / 3.872 ns
     - ``make clock_skew``
   * - insertion delay within a partition
     - at most 2.7 ns
     - 1.474 ns
     - ``make check_clock``
   * - skew across the tile, slow with OCV
     - at most 0.7 ns
     - 0.683 ns
     - ``make clock_skew``
   * - skew within a partition, slow with OCV
     - at most 0.5 ns (goal 0.35)
     - 0.215 ns
     - ``make check_clock``
   * - partition clock pins against each other and l2_clk
     - within 0.1 ns
     - 0.023 ns
     - ``make clock_skew``
   * - static IR drop, partition share
     - at most 1.5%
     - 0.045%
     - partition sign-off
   * - static IR drop, tile share
     - at most 1.5%
     - 1.29% (15.4 mV)
     - tile sign-off
   * - outline, partition / tile bounding square
     - at most 1,991,000 / 18,440,000 um2
     - 1,990,624 / 18,439,123 um2
     - sign-off goals
   * - cells, partition (four placed)
     - about 16,000 each
     - 10,804 synthesized, 18,090 placed
     - partition sign-off
   * - cells, top's own
     - about 14,000
     - 4,608 synthesized, 9,418 placed
     - tile sign-off
   * - cells, whole tile
     - about 78,000
     - 81,778 placed
     - layouts
   * - DRC and LVS, partition
     - clean
     - clean (kit deck with extra rules)
     - partition sign-off
   * - DRC and LVS, tile
     - clean
     - clean (kit deck with extra rules)
     - tile sign-off

The tile's skew in 1.0 was 17 ps inside its limit, and its worst hold was
+0.070 ns.

Open points in full
-------------------

The README lists the points of the current release in short. Listed in
release 2.1, from its release run:

- The ``l2_clk`` phases at the pin were 3.975 ns and more with one derate on
  both edges, 3.725 ns cross-derated at slow (the listed miss), with an input
  duty of 49.06% to 51.29%.
- Thin margins: the SRAM read path and the flat tile kept +0.112 ns at slow,
  and the tile's hold was +0.068 ns.
- The stop detector's race window was -0.234 to +0.770 ns at slow and -0.101
  to +0.323 ns at fast. Release 2.1.1 narrows it.
- The scan codec's spare group reached its cells at 384 to 416 um (bound
  500 um).
- ``make signoff_1_1`` and ``make signoff_1_0_1`` were not run again for 2.1.

Listed in release 2.0 (125 MHz grade), from its release run:

- The ``l2_clk`` phases from the layout's rise and fall arrivals are 3.986 ns
  and more when both edges take the same derate, for a ``pll_clk`` of 50%
  duty. Taking an early fall against a late rise, with no pessimism removed,
  gives a high phase of 3.737 ns and a low phase of 3.753 ns at slow, under
  the interface's 3.9 ns. That reading is listed as a miss until the
  requirement behind the bound says which one it means (interface, *Core
  clock and rate switch*). The input duty the tile needs is 48.93% to 51.23%
  on the same-derate reading
  (`l2_data_tile-125-clocks.rst <l2_data_tile-125-clocks.rst>`__).
- The bench prints 4.000 ns for the shortest phase whatever the layout does,
  since no run has delays.
- Thin margins: the SRAM read path keeps +0.100 ns at slow in the partition,
  and the flat tile +0.100 ns. The tile's hold is +0.069 ns (shift, fast) by
  the partition views and +0.070 ns flat.
- The stop detector's race window widens to -0.35 to +0.77 ns at slow (-0.15
  to +0.32 ns at fast), because repair buffered the stop flag's net. Its
  window and release figures read the flow's own extraction, not sign-off's.
- The partition bench's ERROR_ROW test returns to 8.696 ns after its scan
  step, so its reads after the core reset run at the 115 MHz period. The
  bench is locked for this release.
- ``make signoff_1_1`` and ``make signoff_1_0_1`` were not run again for 2.0.

Known weaknesses:

- The stop detector can race a ``pll_clk`` restart edge near the 4th
  ``ref_clk`` edge of a low stop of 60 to 80 ns, with the ``pll_clk`` leg on,
  and then puts a runt on ``l2_clk`` (plan, *Stop detector window*). On
  release 1.2 that is a restart from -0.27 to +0.49 ns around that edge at
  slow and -0.11 to +0.21 ns at fast, and the two new loads on the flag widen
  it by 0.05 ns. No simulation can show it. Its crossings are listed for
  sign-off as scheme ``other``, which sign-off takes on their reason alone.
- A runt stop flag from that race could clear ``pll_free`` and the
  ``ref_clk`` leg's release but miss the new clear of 1.2, and leave the
  stale pair of 1.1 in place after a high stop inside a switch. The flag
  reaches all its pins within 0.2 ps, so only the flops' spread near
  threshold can split it. The estimated restart band is -0.27 to -0.10 ns at
  slow (-0.11 to -0.03 ns at fast), not simulated.
- The allow-pin assertion and two of the four mutants of the new clear need
  probes inside the rate mux, so they run in the project's RTL runs and not
  in sign-off's bench, netlist runs or mutants. Without the probes those two
  mutants pass ``switch_stop``. Sign-off's bench takes at most 12 runs, all
  used, so ``+test=switch_stop`` runs only in the project's own RTL and
  netlist runs.
- The reference synthesis of the 1.2 constraints reports -0.88 ns on the stop
  flag's path to the leg gate's allow pin, which the layout's case values
  hold. It serves only as the golden netlist of the equivalence check.
- Sign-off still counts the codec output gate (tile) as a surviving mutant,
  since it runs RTL only. At a release the partition's own bench does not
  count, so partition mutants show as survivors there too.
- The gate-level runs put the partition netlist in all four banks at once,
  and power and IR drop at the tile rest on the partition's Liberty view.
- Hold margins at fast are thin on the 115 MHz releases: +0.065 ns in the
  partition and flat, and +0.077 ns at the tile in shift mode.
- The top's clock aim rests on the partition view, whose greatest clock tree
  path is about 0.09 ns below flat timing, and on an allowance for global
  routes measured on this floorplan.
- The tile's timing model cannot carry ``l2_clk`` as a clock and is
  pessimistic on the bank ports by 0.06 to 0.28 ns (integration notes, on
  releases 1.0.1 to 1.2). The max and min RC extractions of the hand-off set
  are the nominal one with capacitance scaled, as sign-off scales it.
- The ERROR_ROW tests of 1.2 run on the partition bench only. Scan is
  imitated there by loading the register's flops, since the RTL has no
  chains, and the clock is stretched rather than stopped for the reset in
  test mode.
- The scan capture check compares its response against a pure shift and a
  repeat, not against an ATPG prediction, and runs without delays.
- No layout holds spare cells, so the next change that needs a gate again
  needs a new cell (run record *ECO of release 1.2*).

Make targets
------------

The README gives the targets of a build and a sign-off. These are all of
them, the older releases' included.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - what it does
   * - ``make ci``
     - the test command: RTL testbench with mutants, partition flow through
       placement with its checks, both levels' constraints, equivalence,
       four-state reset check, the rate mux's restarts and stops inside a
       switch on the 1.2 sources, and the 125 MHz grade's partition placement
       with both levels' early checks
   * - ``make DESIGN=l2_bank all``
     - the partition from synthesis to GDS, picture and hand-off views
   * - ``make DESIGN=l2_data_tile all``
     - the tile, on the partition's views
   * - ``make signoff``
     - release 2.0: the 115 MHz layouts that the grade's pins are held to, the
       1.2 layouts that its clock analyses compare against, the grade's
       sources, both levels of the grade to GDS, sign-off of ``l2_bank_125``
       and ``l2_data_tile_125``, and the project's own checks on them
   * - ``make g125_checks``
     - the project's own checks of the grade on its built layouts
   * - ``make g125_clock_corners g125_clock_corners_case``
     - the grade's rate mux and ``l2_clk`` phase figures with one corner a
       session, against the two-corner runs
   * - ``make g125_start``
     - the 1.2 layouts timed with the grade's constraints, failing endpoints
       by class
   * - ``make signoff_1_2``
     - release 1.2: the layouts of 1.0.1, 1.1's ECOs, the top's second ECO,
       sign-off of ``l2_bank_eco`` and ``l2_data_tile_eco2`` and the
       project's own checks
   * - ``make signoff_1_1``
     - release 1.1: the layouts of 1.0.1, both ECOs, sign-off of the ECO'd
       levels and the project's own checks
   * - ``make signoff_1_0_1``
     - release 1.0.1: both levels rebuilt and signed off, with the project's
       own checks
   * - ``make eco_bank eco_bank_views eco_tile eco_equiv``
     - the ECO of each level on its released layout, the changed partition's
       views, and equivalence with the reference synthesis
   * - ``make eco2_tile eco2_equiv eco2_wire_changes``
     - the top's second ECO on 1.1's changed top, its equivalence with the
       1.2 reference synthesis, and its wire changes
   * - ``make eco_handoff``, ``make eco2_handoff``
     - the hand-off set of 1.1 in ``build/handoff_1_1/`` or of 1.2 in
       ``build/handoff_1_2/``, and its read-back
   * - ``make rate_switch_stop``
     - ``pll_clk`` stopped at every edge of a rate switch, on the released
       RTL: fails on the defect that 1.2 fixes
   * - ``make eco2_rate_switch_stop eco2_restart_sweep
       eco2_switch_stop_netlist``
     - the same stops, the random-start sweep and the stops judged at the
       ports, on the 1.2 sources and netlist
   * - ``make eco2_rate_mux_window``
     - the release of the new clear, the leg's insertion and gating hold, and
       the detector window, on 1.1's and 1.2's tops
   * - ``make handoff handoff_check``
     - the hand-off set in ``build/handoff/``, and its read-back
   * - ``make exception_endpoints``
     - the endpoints under every timing exception, by level and mode
   * - ``make DESIGN=l2_bank view_arcs``
     - the partition's full-mode views against those of the other modes
   * - ``make rate_mux_window``
     - the delays behind the stop detector's race window
   * - ``make rate_restart rate_restart_case allow_assertion_case``
     - the PLL restart, rate switch and safe runs with the allow-pin
       assertion, from stale and random rate-mux states, and their cases
   * - ``make SCAN_STAGE=final scan_capture scan_capture_case``
     - load, capture and unload on the final netlists, and their case
