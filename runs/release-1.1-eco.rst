ECO of release 1.1
==================

Release 1.1 adds ``ERROR_ROW`` at offset 0x03 of each bank window (the
interface, *Error row*). The layouts of release 1.0.1 are frozen, so the
change is an ECO on their routed databases. The patched RTL, model and bench
live in ``eco/`` as patches, and the ECO of each level is a script
(``flow/l2_bank/eco.tcl``, ``flow/l2_data_tile/eco.tcl``, shared procedures in
``flow/lib/eco.tcl``). Each starts from the released final database with
sign-off's extraction of it.

Partition
---------

The script finds the stage-D row and ECC flags, the counters' clear pulses
(behind their port buffers), the readout's registered address and its
output registers by name, and adds:

- 11 scan registers (``error_row[8:0]``, ``error_corrected``,
  ``error_uncorrectable``), named as the reference synthesis names them;
- their logic: two OR4 of the stage-D flags, the row's load enable (built
  twice for the fanout limit), nine multiplexers and the flags' set and
  clear (14 gates);
- the readout: a decode of offset 0x03 from the registered address (5
  gates) and one AND-OR gate ahead of each of the nine low output registers,
  plus one more for each flag in the high half (11 gates). The old decode
  reads 0 at offset 0x03, since it falls to the log word of no entry, so the
  new fields are ORed in and no existing gate changes;
- two scan-enable buffers, since the scan enable tree had no leaf with room
  for the registers.

Each register takes a clock leaf near where it stands, among the leaves with
room that the clock reaches within 30 ps of the leaves' median: of the four
nearest, the one that brings its clock pin nearest to their registers'
median. A first version took the leaf nearest to the stage-D flags before the
registers were placed, and the partition's skew went from 0.215 to 0.309 ns,
with one register on a far leaf; a second took any nearest leaf, and an early
leaf gave 0.766 ns. Each register joins the nearest chain ahead of the nearest
scan flop on the same clock tree, and the chain list is written again.

The new cells go to the middle of the cells they connect to. Fill is cleared
around them (6 um, doubled until they fit: 691 fill cells), and they are
legalized with every other cell locked. Only the nets whose pins changed are
routed again, antennas are checked and repaired, and fill goes back.

Tile
----

The top's bank-window decode has no name in the netlist. The script
evaluates every net in the fanout of the ten address registers
(``{control[1:0], address_low[7:0]}``) over all 1,024 values, from the
cells' Liberty functions, and finds the one net whose table is the decode of
a listed window offset: ``_01323_``, in the complement. Five gates decode
offset 0x03 in a bank window and AND it into the decode's loads, and the
same evaluation then finds the new net listing 0x03 as well, or the script
stops. It runs with the changed partition's views.

Sign-off's frozen figures
-------------------------

Both levels hold ports, pins, pin order, outline, placement and clock tree
as released (``[frozen]``). The partition excepts its 11 new clock sinks.

============================= ============= ==============
figure                        partition     tile
============================= ============= ==============
cells added                   48            5
cells removed                 0             0
cells resized                 0             0
cells moved                   0             0
nets rerouted                 158           16
wire length, um               +10,189       +284
cell area, um2                +1,168        +58
============================= ============= ==============

The router rerouted more nets than the script destroyed (103 and 15), since
it also moves the wires next to a new route. The chains that grew are 4, 6,
7 and 9, by 1, 7, 1 and 2 flops (the longest chain is now 232).

Timing before and after
-----------------------

Sign-off's worst setup and hold slack (ns) per mode and corner, release
1.0.1 / ECO (partition by whole runs; tile by the runs that recorded its
figures):

====== ======= =============== =============== =============== ===============
mode   corner  partition setup partition hold  tile setup      tile hold
====== ======= =============== =============== =============== ===============
full   slow    0.528 / 0.497   0.342 / 0.342   0.313 / 0.310   0.278 / 0.278
full   typ     2.145 / 2.144   0.160 / 0.160   2.008 / 2.007   0.157 / 0.157
full   fast    2.662 / 2.660   0.065 / 0.065   2.962 / 2.961   0.083 / 0.083
safe   slow    5.870 / 5.864   0.342 / 0.342   3.091 / 3.091   0.278 / 0.278
safe   typ     6.491 / 6.488   0.160 / 0.160   3.790 / 3.790   0.157 / 0.157
safe   fast    6.844 / 6.842   0.065 / 0.065   3.889 / 3.889   0.083 / 0.083
shift  slow    13.270 / 13.264 0.342 / 0.342   3.594 / 3.594   0.264 / 0.264
shift  typ     13.891 / 13.888 0.160 / 0.160   3.790 / 3.790   0.149 / 0.149
shift  fast    14.244 / 14.242 0.065 / 0.065   3.889 / 3.889   0.077 / 0.077
====== ======= =============== =============== =============== ===============

The partition's worst setup at slow is now the readout, from
``u_readout.address[2]`` to ``u_readout.cfg_rdata[15]``, whose address net
took one more load. Flat timing of the changed tile gives setup +0.214 ns in
``full`` at slow and hold +0.065 ns at fast.

======================================== ============== ==============
clock figure                             release 1.0.1  ECO
======================================== ============== ==============
partition skew alone (``check_clock``)   0.215 ns       0.242 ns
partition insertion alone                1.474 ns       1.500 ns
tile skew, ``pll_clk`` leg (flat)        0.471 ns       0.495 ns
tile skew, ``ref_clk`` leg (flat)        0.466 ns       0.489 ns
======================================== ============== ==============

The latest sink of the partition is now ``error_uncorrectable``, whose clock
arrives 26 ps after the released latest sink.

Checks
------

On the changed layouts and patched sources: equivalence of each ECO netlist
with the reference synthesis of the patched RTL (``make eco_equiv``, function,
mission and test checks of the partition and the tile's function check, all
proved; its case turns one gate of the change and is found), the abstract held
to the released one (``lef_pins.py``: 638 pins, no difference in size, pins or
shapes; antenna figures changed on none), flat timing, skew and insertion,
channels, utilization, scan flush of all 64 chains and capture,
rate mux restarts and the four-state reset on the patched RTL, the exception
endpoints and the hand-off set of 1.1. The release run of 1.1 repeats them
all after both sign-offs.

Pictures
--------

The region of each level that holds the added cells, 15 um beyond them:
``doc/eco_l2_bank.png`` (1,060 to 1,715 um by 397 to 642 um of the partition)
and ``doc/eco_l2_data_tile.png`` (261 to 323 um by 185 to 223 um of the tile),
written by ``make eco_pictures``.

What was not done
-----------------

The ECO uses no spare cells, since the layouts have none. The partition's
views are written only in ``full`` mode, as for the release, and the check
of views by mode was not run on them. The rate mux defect found after
release 1.0.1 is not part of this change.
