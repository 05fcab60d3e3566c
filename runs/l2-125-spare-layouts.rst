Layouts of release 2.1 (spare cells)
====================================

Release 2.1 lays out the 125 MHz grade again from synthesis with spare cells
(plan, *Spare cells*). The sources are 2.0's, copied to ``build/g21/src``
with 2.0's patches and three of 2.1's: ``spares.patch`` (the spare groups
after global placement, and the rate mux group's clock cells around the
tree), ``grid.patch`` (the notch channel's stubs) and ``antenna.patch``
(sign-off's antenna check at the partition pins). The layouts come from
``make g21_layouts``, which runs ``make -C build/g21/src DESIGN=l2_bank all``
and then ``DESIGN=l2_data_tile all``. Six classes failed on the way.

What failed on the way
----------------------

Floorplan check. The partition's check counted the four spare scan flops as
scan flops off the chains (``FAIL 3158 of 3162 scan flops on the 14
chains``). A spare scan flop is not stitched, and its scan enable is tied
low. The check now counts such flops apart and fails if one is on a chain.
The scan enable settle check (``scripts/scan_enable_delay.tcl``) stopped on
the same four flops (``4 scan enable pins are not reached from scan_en``)
and counts them apart too.

Scan codec group. The codec has no flop, so its group had no clock net to
take (``spares: no clocked flop among the served logic``). Such a group now
takes the clock of the nearest flop of the design.

Rate mux clock cells. Left unconnected until the tree was built, the spare
latch's and clock gate's clock pins stopped the top's leaf-tree search
(``STA-2200``). Connected to ``pll_clk`` at placement, they became two more
sinks of its tree, which then got a third level (``clkbuf_1_0__f_pll_clk``),
and the leg gate's clock pin came 0.13 ns later than on 2.0 (0.333 to
0.368 ns at slow against 0.202 to 0.223 ns). They are now on ``pll_clk`` at
placement, leave it while its tree is built and go on the port net after it.
The tree has its two levels again, and the gate's pin is at 0.221 to
0.245 ns.

IR drop. With the top fed at its outline, the 2.0 tile read 1.953% on
``VDD``, since the notch channel's ``VDD`` stubs had no cut to their
TopMetal2 strap. 2.1 joins them (run record *IR drop fed at the outline*).

Spare latch. Sign-off's ``structure`` check lists every latch
(``1 latches not listed under [[allow]] what = "latch":
spare_rate_mux_latch_0``). The latch has an entry with its reason.

Antenna at a partition pin. Sign-off's ``antenna`` check failed on one net::

    net2509 on Metal3 at u_bank2/chain_in[5] (ratio 250.91, at most 200.00)

Its repair buffer had moved 340 um west of 2.0's place, and the router took
222 um of Metal3 from the pin before the cut up to the diodes. The layout
tool's own check reads the partition pin's gate area only on Metal4, as its
LEF names it, and passed the net. The route stage of the top now runs
sign-off's check (OpenROAD's ``check_antennas`` on the written DEF) and
routes the nets it names again on Metal4 and Metal5. One round cleared
``net2509``.

Reach check. On the final top the scan codec group read 384 to 416 um
against a bound of 250 um. The codec's 13 cells stand by the partitions'
chain pins and the scan ports, up to 3.2 mm apart, and repair moved their
centre some 300 um after the group was placed at it. The bound of that group
is 500 um (plan, *Spare cells*). The other groups keep within 3 to 77 um.

Tile checks. The flat timing, skew and scan enable checks counted the 242
spare outputs, which drive no net, as drivers without extracted parasitics
(``FAIL 242 drivers have no extracted parasitics``). Drivers without a net
are now left out and counted.

Spares
------

=================== ============================= =============================
                    ``l2_bank`` (each of four)    ``l2_data_tile`` (top's own)
=================== ============================= =============================
groups              4                             4
inverters           8                             8
buffers             4                             4
NAND2 / NOR2        8 / 8                         8 / 8
AND-OR / OR-AND     4 / 4                         4 / 4
MUX2 / XOR2         4 / 4                         4 / 4
scan flops          4                             4
latch / clock gate  none                          1 / 1
spare cells         48, 682 um2                   50, 739 um2
tie cells           52, 377 um2                   55, 399 um2
=================== ============================= =============================

``make g21_spare_reach`` on the final layouts, with sign-off's extraction
for the clock arrivals:

=============== ======= ==================== ======================================
group           bound   reach, every kind    farthest served instance
=============== ======= ==================== ======================================
readout         100 um  3.9 to 28.4 um       124 to 169 um
fail log        100 um  3.0 to 27.3 um       538 to 579 um
ECC             100 um  5.2 to 26.6 um       282 to 336 um
stage D         100 um  59.0 to 77.1 um      676 to 720 um (group 60 um south)
rate mux        60 um   6.2 to 26.3 um       63 to 102 um
ring node       250 um  6.8 to 26.2 um       about 1,400 um
March           250 um  5.7 to 23.2 um       317 to 354 um
scan codec      500 um  383.9 to 416.0 um    about 3,250 um
=============== ======= ==================== ======================================

The rate mux group's latch and clock gate are on the ``pll_clk`` port net,
0.062 to 0.068 ns from the port at slow and 0.026 to 0.029 ns at fast. The
leg gate's clock pin is at 0.230 to 0.254 ns and 0.096 to 0.106 ns, so both
spares lead it by 0.162 ns at slow and 0.067 ns at fast (the gate's early
arrival less the spare's late one).

2.1 against 2.0
---------------

Sign-off's whole runs on the working build (both SIGNOFF PASS, recorded
with ``--record``) and the project's checks on the same layouts. The top's
synthesis reads the partition's slow view, which changed with the
partition's layout, so the top's netlist has 4,600 cells against 4,611.

========================================== ==================== ====================
figure                                     2.0                  2.1
========================================== ==================== ====================
partition setup, full / safe / shift, slow +0.101 / +6.04 /     +0.112 / +6.03 /
                                           +13.44 ns            +13.43 ns
partition hold, fast                       +0.137 ns            +0.133 ns
partition utilization                      52.81%               52.85%
partition cell area                        357,970 um2          358,676 um2
partition power                            30.61 mW             30.59 mW
partition IR drop                          0.046%               0.068%
SRAM read path, slow                       +0.100 ns            +0.112 ns
tile setup, full / safe / shift, slow      +0.693 / +2.33 /     +0.726 / +2.43 /
                                           +1.62 ns             +2.47 ns
tile hold, worst (shift, fast)             +0.069 ns            +0.068 ns
flat setup, full / safe / shift, slow      +0.100 / +1.393 /    +0.112 / +1.281 /
                                           +1.104 ns            +1.416 ns
flat hold, fast                            +0.070 ns            +0.068 ns
tile placed cells (top's own)              9,248                9,313
tile power                                 129.64 mW            129.47 mW
tile IR drop                               1.48% (strap feed)   0.63% (outline feed)
tile skew, pll_clk / ref_clk               0.530 / 0.527 ns     0.519 / 0.515 ns
insertion from the ports                   3.921 / 3.825 ns     3.916 / 3.818 ns
partition skew in the tile (alone)         0.278 (0.241) ns     0.288 (0.242) ns
partition clock pins and l2_clk            0.047 ns             0.046 ns
leg gate's clock pin from pll_clk, slow    0.202 to 0.223 ns    0.226 to 0.241 ns
l2_clk phases at the pin, one derate       3.986 ns and more    3.975 ns and more
l2_clk high phase, cross-derated, slow     3.737 ns             3.725 ns
input duty needed                          48.93 to 51.23%      49.06 to 51.29%
stop detector window, slow / fast          -0.35 to +0.77 /     -0.23 to +0.77 /
                                           -0.15 to +0.32 ns    -0.10 to +0.32 ns
========================================== ==================== ====================

The spares cost 0.04 points of partition utilization and nothing that the
sign-off power shows (the spares do not switch). Setup moved by repair's
own variation, not by the spares' sites. The ``l2_clk`` phases lost 0.011 ns
and the duty range tightened by about 0.1 point, because the ``pll_clk``
leg's rise and fall arrivals at the pin differ by 0.025 ns at slow against
0.014 ns on 2.0. The cross-derated high phase stays a listed miss.

The window figures come from ``make g125_rate_mux_window`` with the 2.1
variables, on sign-off's extraction of the 2.1 top, with both corners in one
session as for 2.0 (the reach check, one corner a session, reads the leg
gate's pin at 0.230 to 0.254 ns). The window is 1.004 ns wide at slow and
starts 0.12 ns later than on 2.0. We did not trace which delays moved. The
band where a runt flag could split the clears was not read again for 2.1.

Pictures: ``doc/l2_bank_125_spare.png`` and ``doc/l2_data_tile_125_spare.png``
(``make picture`` of each level in the 2.1 tree).

Not checked
-----------

The spares are not simulated beyond the runs without delays and
equivalence, in which they are dead logic. The reach of a group is measured
from the centre of the logic it serves, which for spread logic such as the
fail log and the scan codec says little about its far end. The runt-flag
band of the stop detector was not read again on 2.1.
