L2 data-array tile, 1,024-row derivative: plan
==============================================

Release 3.0 is a derivative of the tile for a processor variant with twice
the L2 capacity. Each bank holds 1,024 rows of 256 data bits with SEC-DED in
four ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` and one
``RM_IHPSG13_1P_1024x32_c2_bm_bist``, so the tile stores 128 KiB. It runs
``pll_clk`` at 115 MHz (8.696 ns) and keeps every requirement of the tile:
clocks, modes, resets, port budgets, scan with 8 channels each way and 64
chains, BIST, the ring, the rate mux and every target. Its ports and
registers are given in "L2 data-array tile, 1,024-row derivative: interface".
This plan covers what the deeper banks change in the design and the layout.
Whatever it does not name is as in "L2 data-array tile: plan".

The RTL is release 2.1.1's (1.2's RTL with ``ERROR_ROW``, the fix of a stop
inside a switch, and the stop latch) with a 10-bit row. It is kept as a patch
set of its own, which make applies to a copy of 2.1.1's sources in a build
tree of its own, so no file that a 1.x or 2.x build reads changes. Both levels
are laid out from synthesis. Release 3.0 is a new base with spare cells, as
2.1 was for the 125 MHz grade, and its top is fed at its outline.

=========== ======================== ======================== ===============================
level       module                   sign-off name            replaces
=========== ======================== ======================== ===============================
partition   ``l2_bank_1024``         ``l2_bank_1024``         ``l2_bank``
top         ``l2_data_tile_1024``    ``l2_data_tile_1024``    ``l2_data_tile``
=========== ======================== ======================== ===============================

The modules have names of their own, so that the derivative's GDS, LEF,
Liberty and netlist can sit in one library beside the 512-row tile's. Clocks
(``pll_clk``, ``ref_clk``, ``ring_clk``, ``shift_clk``, ``l2_clk``), modes
(``full``, ``safe``, ``shift``) and port prefixes keep their names.

What the rows change in the RTL
-------------------------------

Every unit of the tile is in the derivative at full size. The row is 10 bits
wherever a unit holds, counts or compares rows:

- the bank's request row and the row of each pipeline stage (P, A, C, D),
  the SRAM address, and the wrappers ``sram_1024x64`` and ``sram_1024x32``
  for the new macros;
- the BIST address generator, which walks 0 to 1,023 or 1,023 to 0, and the
  row that the collar hands to the comparator and the fail log;
- the six fail-log entries and ``ERROR_ROW``, and the readout that returns
  them in bits ``[9:0]`` of the lower half.

The March sequencer counts no rows of its own, since each bank's generator
signals the end of an element. ``INJECT`` names codeword bits (0 to 287), not
rows, and keeps its width. The fail log keeps 1.2's depth of 6 entries.

Sizes
-----

The macros keep their widths and grow in height from 191.34 to 336.46 um.
The logic is 1.2's with one more flop in each row register, so the partition
keeps 1.2's width and its central channel between the macro rows, and grows
by the two macro rows.

===================================================== ============================ ============================
figure                                                1.2 (512 rows)               3.0 (1,024 rows)
===================================================== ============================ ============================
data macro, W x H                                     784.48 x 191.34 um           784.48 x 336.46 um
check-bit macro, W x H                                416.64 x 191.34 um           416.64 x 336.46 um
five macros                                           0.680 mm2                    1.196 mm2
partition die, W x H                                  2,010.00 x 990.36 um         2,010.00 x 1,281.42 um
rows (and the flow's two margin rows)                 260                          337
central channel between the macro rows                607.68 um                    608.50 um
core                                                  1.966 mm2                    2.548 mm2
utilization counting the macros                       53.1% (target 53%)           about 61% (target 61%)
tile quarter holding two partitions, long side        2,147.04 um                  2,630.88 um
tile bounding square                                  4,294.08 um, 18.44 mm2       4,777.92 um, 22.83 mm2
L (square less the notch)                             13.83 mm2                    15.91 mm2
notch edge, bank pins on it                           2,147.04 um, 1,066           2,630.88 um, 1,068
===================================================== ============================ ============================

The five macros take 4 x 784.48 x 336.46 + 416.64 x 336.46 = 1,055,784 +
140,183 = 1,195,967 um2. The die is 339 rows of 3.78 um, 1,281.42 um high,
and the macro rows stand at its north and south edges as in 1.2, so the
channel is 1,281.42 - 2 x 336.46 = 608.50 um, 0.82 um more than 1.2's because
the height is a whole number of rows. The die's area, 2,575,654 um2, is under
the partition's outline goal of 2,576,000 um2.

The die is set, not sized. 1.2's floorplan script sizes the height for 53%
utilization counting the macros, and with 1.2's routed cell area of 0.363 mm2
that rule would give (1.196 + 0.363) / (0.53 x 2.010) = 1.464 mm, or 388 rows.
The 53% belonged to 1.2's macro area. With the same channel the derivative
reads (1.196 + 0.363) / 2.548 = 61.2% counting the macros, while its
standard-cell density in the channel is 1.2's, so 61% is the derivative's
target. The floorplan check and the spare plan hold it with 1.2's tolerance.

A tile quarter that holds two partitions is 2 x 1,281.42 + 40 um (the 20 um
gap between them and the 20 um to the notch edge) = 2,602.84 um long,
rounded up to 2,630.88 um, so that the notch corner stays on the 30.24 um
grid that rows (3.78 um) and sites (0.48 um) share. Across, a quarter keeps
2,147.04 um: the partition's 2,010 um, the service strip of 117.04 um and
the 20 um gap. The bounding square is 2,147.04 + 2,630.88 = 4,777.92 um, or
22,828,520 um2, under the tile's outline goal of 22,829,000 um2, and the L is
22.83 - 6.92 = 15.91 mm2. The south-west quarter of the top logic and the
notch corner keep 1.2's geometry, and the notch is 2,630.88 um square.

Each partition has 534 bank signals (1.2's 533 and the row's tenth bit). At
1.05 um pitch on Metal3 they take 561 um of its 1,281.42 um port edge, so
each notch edge carries 1,068 bank pins in 1,122 um of its 2,630.88 um.

Partition floorplan
-------------------

The four 1,024x64 macros stand in a north row (R0, pins down) and a south row
(MX, pins up), with the 1,024x32 between the two south macros, as in 1.2.
Every macro pin faces the central channel, where the collar, the ECC and the
pipeline are placed, and the stage-C registers line each macro's pin edge.
The port edge is the east edge with the 534 bank signals and the clock pin at
its south end, and the service pins are on the west edge. The macros, pins,
grid (Metal5 and TopMetal1), spares and the clock tree are placed by the
floorplan and tree scripts, which find each object by query.

The channel grows by 0.82 um and the logic by a few hundred flops, so the
standard-cell density in the channel, and with it the routing of the
channel, is 1.2's. The rows beside the macros' side edges are 336 um long
instead of 191 um and take only fill and decap. The record of the partition
gives the channel's standard-cell density beside 1.2's.

Read path and SRAM clock offset
-------------------------------

The read path runs from the macro clock at E1 to the stage-C register at E2.
The 1,024-row macros need 7.16 to 7.58 ns from clock to read data at slow
over their Liberty table, where the 512-row ones needed 6.31 to 6.73 ns.

================================================== ========= =============================================
item                                               ns        source
================================================== ========= =============================================
period of ``pll_clk``                              8.696
setup uncertainty                                  -0.261
``A_CLK`` to ``A_DOUT``, rising output             -7.35     1,024x64 slow Liberty at 0.107 ns and 10 fF
OCV, 5% late on the macro's delay                  -0.37
test bypass mux, ``sg13g2_mux2_1``                 -0.20     estimate
scan flop setup, ``sg13g2_sdfrbpq_1``              -0.35     slow Liberty gives 0.32 to 0.34
left for wire and clock skew                       0.17
================================================== ========= =============================================

In 1.2 1.08 ns was left. 2.0's SRAM clock record measured +0.100 ns on the
read path at 8.0 ns with 6.774 ns of clock to read data, with the SRAM clock
pins balanced to stage C. At 8.696 ns and about 0.90 ns more with the derate,
the same layout would read 0.100 + 0.696 - 0.021 - 0.90 = -0.13 ns. The
path cannot be shortened, because only the bypass mux stands between the
macro and its register, so the SRAM clock is made to arrive early.

The SRAM clock pins are a group of their own in the tree, with a latency
target of 0.30 ns early against the mean arrival of their stage-C registers
at slow, held within +-0.08 ns (the tolerance that 1.x used for balancing).
The tree builds the offset as a target. It is intended latency, not a
setting of the constraints, which give the SRAM pins no latency of their
own. The offset moves the read path to about +0.17 ns at slow and costs the
SRAM inputs the same 0.30 ns of setup, which they have: the 1,024-row
macros' input tables equal the 512-row ones, and ``A_DIN``, the SRAM input
nearest its limit, keeps about 2.4 ns of setup at 8.696 ns. At fast the tree's
delays are about 0.42 of slow's, so the offset is about 0.13 ns there. It
eases the hold into the SRAMs by that much, so the hold padding of the
SRAM inputs shrinks, and it takes the same from the hold of the stage-C
registers, which keep over 2.5 ns at fast (2.64 ns of clock to read data).
The record of the read path gives the offset at slow and fast, the read path
and the SRAM inputs' setup and hold at both corners.

A project check measures every SRAM clock pin against the target at slow on
the tree and on the final partition, and fails on any pin outside 0.22 to
0.38 ns early. It is seen to fail on a tree with one SRAM pin balanced to
stage C.

The skew targets, 0.5 ns within a partition (goal 0.35 ns) and 0.7 ns across
the tile, count the registers. 1.x and 2.x counted the SRAM pins too,
because those were balanced to stage C. Counted with the SRAM pins, the skew
widens by 0.22 to 0.30 ns, to about 0.5 to 0.6 ns in a partition and 0.74
to 0.82 ns across the tile. That figure is given beside the registers' in
every record, and flat timing includes the offset.

Top floorplan
-------------

The top keeps 1.2's arrangement at the larger size. In the sketch below (not
to scale) the asterisks mark the partition clock pins and X the notch corner.

::

      4,778 +------+--------------------+---+
            |      | u_bank0 (R0)       |   |
            |      |                   *|   |
            | west +--------------------+   |    L2 controller
            | strip| u_bank1 (R0)       |   |    (outside the tile)
            |      |                   *|   |
      2,147 +------+--------------------+---X---------------------------+
            |                               | +-----------+-----------+ |
            |  top logic                    | |*u_bank2   |*u_bank3   | |
            |                               | | (MXR90)   | (MXR90)   | |
            |                               | +-----------+-----------+ |
            |                               |  south strip              |
          0 +-------------------------------+---------------------------+
            0                             2,147                     4,778 um

Banks 0 and 1 are stacked in the north-west quarter (R0) with their port
edges on the vertical notch edge, and banks 2 and 3 stand side by side in the
south-east quarter, turned (MXR90), with their port edges on the horizontal
notch edge. Banks 1 and 2 lie against the notch corner. The gaps between the
partitions and to the notch edges are 20 um, and every channel is at most
30 um. Bank 1 spans 2,167.04 to 3,448.46 um and bank 0 3,468.46 to 4,749.88 um
in y, and banks 2 and 3 span the same in x, so 28.04 um is left at the
outer edge. The service strips along the west and south edges are 117.04 um
wide, over the 100 um minimum. The top logic is in the south-west quarter,
the ring on the west edge, and clocks, resets and scan on the south edge. The
top routes to TopMetal1, and TopMetal2 carries power only. The floorplan
script writes the pin order along both notch edges, which the integration
notes give.

Banks 0 and 3 stand beyond a taller bank 1 or 2, so their service pins are
0.29 mm (at the partition's near end) to 0.44 mm (at its far end) farther
from the top logic than in 1.2, and their clock pins 0.29 mm farther from the
notch corner.

Clocks
------

The clock plan is 1.2's. One tree serves both rate-mux legs and the shift
leg, and a trunk on TopMetal1 and Metal5 runs from the rate mux by the south
pins to the notch corner, where it splits to the four partition clock pins
and ``l2_clk``. Insertion is at most 5.1 ns across the tile and 2.7 ns within
a partition, from either mux leg, skew at most 0.7 ns across the tile and
0.5 ns within a partition, and the partition clock pins arrive within 0.1 ns
of each other and of ``l2_clk``. The branches to banks 0 and 3 are 0.29 mm
longer than in 1.2, which adds about 0.1 ns to the top's insertion (1.2:
3.82 ns), and the ``pll_clk`` leg's designed delay below adds about 0.1 ns.

Stop latch and its lead
~~~~~~~~~~~~~~~~~~~~~~~

The derivative takes 2.1.1's latch on the low stop's term. In 2.1.1 the
latch's clock led the leg gate's by 0.157 ns at slow (0.064 ns at fast), and
a window of restart edges that give a runt on ``l2_clk`` was left::

    window = latch D to Q + path to the allow pin + latch hold - lead
           = 0.358 + 0.118 - 0.105 - 0.157 = 0.215 ns at slow (0.087 ns at fast)

The gate shuts on the allow pin first, so the longer path through
``pll_enable``'s clear does not widen it. A larger lead narrows the window,
but the latch opens at the fall one lead ahead of the gate's clock, so the
allow pin's gating hold (+0.236 ns at slow, +0.066 ns at fast in 2.1.1)
falls one for one with the lead. The fast hold caps the added lead at about
0.06 ns at fast, which is about 0.14 ns at slow.

The lead is built by a designed delay, a kept ``sg13g2_buf_1``
(``clock_delay``), on ``pll_clk`` ahead of the whole ``pll_clk`` leg: the
gate, ``pll_enable``, ``pll_free`` and their synchronizers. Only the stop
detector and the latch stay on the port net. Delaying the gate alone would
move it off ``pll_enable``'s fall and break the enable pin's gating hold
(-0.035 ns at fast with 0.18 ns). The clock controller's capture pulses take
``pll_clk`` after the same delay, so the two core-clock paths that join at
the mode select in ``full`` carry it alike, and the delay adds no skew
between a launch through one and a capture through the other.

The buffer alone adds about 0.10 ns at slow and 0.04 ns at fast. In the
layout the lead is larger, because the latch sits on the port net while the
gate is reached through the buffer and the leg's own tree behind it. The
tree builder keeps the port net free of tree cells, so its only loads are
the latch, the delay cell and one buffer for the detector's clears and the
rate mux group's spares, and the latch's path to the allow pin is kept out of
hold repair, which would pad it and widen the window. Each added picosecond
of lead takes one from the allow pin's gating hold at fast, which must stay
positive. The lead of a layout is the gate's clock arrival less the latch's,
both from the port, and the tile's record gives it with the window, the
gating holds and the removal of ``pll_enable``'s clear (+0.650 / +0.257 ns in
2.1.1). The window that is left is released, at slow and fast, and must be
narrower than 2.1.1's (0.215 and 0.087 ns) with every gating hold, removal
and recovery of the leg positive at both corners. The record also gives the
leg's insertion, the ``l2_clk`` phases at the pin and the input duty that the
tile needs, at slow and fast beside 2.1.1's. The timing simulation with the
layout's delays finds the derivative's runts inside its window, and fails on
2.1.1's layout.

Resets
------

The reset inputs' 8.0 ns bound runs from ``core_rst_n`` and ``ring_rst_n``
through the top to each partition's ``rst_n`` pin and on through the
partition's own reset tree. In 1.2 it failed by 0.306 ns at ``u_bank3`` until
repair held the top's share over its 2 mm to 6 ns. In the derivative
``rst_n`` of banks 0 and 3 stands 0.29 to 0.44 mm farther, which adds about
0.15 to 0.2 ns of repeated wire at the top, and the taller partition's reset tree
spans 1.28 mm instead of 0.99 mm. The bound is split as 6.0 ns for the top,
from the port to the partition pin, and 2.0 ns for the partition, from its
pin through its reset tree to the last register, recovery included. The
partition's constraints give its ``rst_n`` an outside delay of the period
less the setup uncertainty and 2.0 ns, so its own tree is built to the
share. The first layouts read 2.07 to 2.86 ns for the top's share after its
tree (bank 3 the longest) and 1.36 ns for the partition's, recovery included,
so both shares keep over 0.6 ns. Flat timing checks the whole 8.0 ns path
and both shares at each of the four partitions.

Power and IR drop
-----------------

The grids are 2.1's: Metal5 and TopMetal1 in the partition, TopMetal1 and
TopMetal2 in the top, with ``VDDARRAY`` joined to ``VDD``. The top's drop is
judged as the chip feeds it, at the strap ends on the west and south edges,
and the grid takes 2.1's join of the notch channel's ``VDD`` stubs to their
TopMetal2 straps, without which 2.0 read 1.953% with the outline feed. The
limit of 3% static drop per rail is shared as 1.5% in the partition and 1.5%
in the top. A miss is met by the grid, never by the share.

The taller partitions draw about the same current as 1.2's, since the logic
and the access rate are the same and a 1,024-row macro's read costs little
more than a 512-row one's. The outline feed is longer, the square being
0.48 mm wider, so the top's drop is expected above 2.1's 0.63%.

Scan
----

The chains keep their number and split, 14 in each partition and 8 in the
top. A partition's scan flops grow by the row registers' tenth bits, from
3,147 to 3,170, and the top's are 1.2's.

=============================== ====== ============ ================
group                           chains scan flops   chain length
=============================== ====== ============ ================
each ``l2_bank_1024``           14     3,170        226 or 227
top, core domain                7      583          83 or 84
top, ring domain (chain 63)     1      370          370
=============================== ====== ============ ================

The counts are from the stitched layouts, and the scan flush simulation
shifts through every chain at these lengths. The ring chain still sets the
pattern load at 370 x 40 ns = 14.8 us.

Spare cells
-----------

The spare groups are 2.1's, placed by the logic each serves, with the rate
mux group's latch and clock gate on ``pll_clk``, and the spare reach check
runs on the derivative's layouts with 2.1's bounds. The spares are not in
the RTL, and every group is free at 3.0.

Verification
------------

The model and both testbenches run with ``ROWS`` = 1,024, from the
derivative's interface, on the derivative's RTL at 8.696 ns. Every test of
the tile's bench and the partition's bench runs: the workload (at least
14.7 GB/s, read latency at most 7 cycles), the rate switch test, ``safe``,
each reset alone, in mid-traffic and with an access in the first cycle after
it, both resets at minimum length alone and together from a random start and
in each cycle of a transfer between clocks, the March test over all 1,024 rows
of every bank with injected faults that the fail log must hold at their exact
rows (rows 0 and 1,023 among them), ``ERROR_ROW``, the rate mux's restarts,
the stops inside a switch, the random-start sweep (seeds 1 to 60), scan
capture and the four-state reset check. Coverage and mutants are sign-off's.
CI runs the derivative's bench in short runs and the rate mux restarts.
