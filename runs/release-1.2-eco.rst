ECO of release 1.2
==================

Release 1.2 fixes the rate mux's stop inside a switch (run record
*l2_data_tile: pll_clk stopped inside a switch*). A ``pll_clk`` that stopped
in a switch to ``pll_clk`` could leave the ``pll_clk`` leg's synchronizer of
the ``ref_clk`` leg's enable (``u_ref_off_pll_sync``) with a stale value, and
at the restart a ``pll_clk`` pulse passed beside the open ``ref_clk`` leg. The
stop flag now sets that synchronizer to "the ``ref_clk`` leg is off", as it
clears ``pll_free`` and ``pll_enable``. The plan's *A stop inside a switch*
shows, flop by flop, that this closes every stale state of the leg.

The layouts of release 1.1 are frozen, so the change is a second ECO of the
top on 1.1's changed top, with sign-off's extraction of it and 1.1's
partition views. The partition of 1.1 stands as it is. The RTL, bench and
constraint changes are a patch set of their own (``eco/1.2/``), applied after
1.1's patches to a copy in ``build/eco2/src``, and the ECO is
``flow/l2_data_tile/eco_rate_mux.tcl``.

The change
----------

The reference synthesis of the 1.2 RTL keeps the synchronizer's two flops as
clear-type flops (``sg13g2_dfrbpq_1``) that store the complement, because the
kit's only flop with a set pin is a scan flop that synthesis does not use.
The first flop takes ``ref_enable``, the second the first's output, both
clear on the stop flag's net, and the loads read the second's output
inverted. The script finds each piece by query and checks it before it
changes anything:

- the synchronizer's flops by name, each a ``sg13g2_dfrbpq_1`` whose clear
  is on one tie net (``net2218``);
- the stop flag's net (``_00251_``) as the net that clears ``pll_free`` and
  ``pll_enable``, driven by a NOR (``_03829_``) of ``high_seen[3]`` and
  ``low_seen[3]``;
- the first flop's D (``_03712_``) as the output of an inverter (``_07286_``)
  whose input is ``ref_enable``.

It then moves four pins and adds one cell:

============================================== ============================== ==============================
pin                                            release 1.1                    release 1.2
============================================== ============================== ==============================
``u_ref_off_pll_sync.first`` ``RESET_B``       tie net ``net2218``            stop flag ``_00251_``
``u_ref_off_pll_sync.q`` ``RESET_B``           tie net ``net2218``            stop flag ``_00251_``
``u_ref_off_pll_sync.first`` ``D``             ``_03712_`` (inverter output)  ``u_rate_mux.ref_enable``
``u_ref_off_pll_sync.q`` ``Q``                 ``u_ref_off_pll_sync.q``       new net ``u_ref_off_pll_sync.q_n``
new ``sg13g2_inv_1`` ``eco_ref_off_pll_sync_q`` (none)                        ``q_n`` to ``u_ref_off_pll_sync.q``
============================================== ============================== ==============================

The flops keep their places and clock pins. The D side takes up its polarity
by dropping the existing inverter from the path, which still serves the
``ref_clk`` leg's release logic. The Q side needs one new inverter, because
both loads of the synchronizer's output (the AND3 of the leg's request and the
NAND2B of ``pll_free``'s next state) need the old polarity, the flop has no
inverted output, and no inverter in the rate mux is free. The new cell goes
to the middle of the cells it connects to, 6 fill cells are cleared, and it is
legalized with every other cell locked. Only the six nets whose pins changed
are routed again. The router left 2,133 markers, all at the partition
abstracts' pin edges and the same in number as after 1.1's ECO, with no
wiring fault and no antenna violation.

The reference synthesis of the 1.2 sources gives the golden netlist, and the
equivalence tool proves the changed top equal to it, matching its polarity
(``make eco2_equiv``). Its case turns the new inverter into a buffer and is
found at the synchronizer's output.

Sign-off's frozen figures
-------------------------

The figures of this record come from the working build of the scripts of
commit ``eb04143``. The release run of 1.2 at that commit rebuilt the same
DEF and GDS byte for byte, and its sign-off of ``l2_data_tile_eco2`` gave the
same 130 figures but one simulation time (run record *Release 1.2*).

``[frozen]`` starts from 1.1's changed top and holds its ports, pins, pin
order, outline, placement and clock tree. Nothing needs an exception.

============================= ==============
figure                        tile
============================= ==============
cells added                   1
cells removed                 0
cells resized                 0
cells moved                   0
nets rerouted                 6
wire length, um               +24
cell area, um2                +5.4
============================= ==============

Unlike 1.1's ECO, the router moved no wire of a net that the script did not
touch. ``make eco2_wire_changes`` compares the nets of both DEFs: one net is new and
five have other connections or wires (``_00251_``, ``_03712_``, ``net2218``,
``u_rate_mux.ref_enable``, ``u_ref_off_pll_sync.q``). None of the 293 clock
nets changed, wires included, and no neighbouring net was moved. Its case
moves one wire of a ``pll_clk`` leaf and fails.

Timing before and after
-----------------------

Sign-off's worst setup and hold slack (ns) per mode and corner, release 1.1
(the working build of its scripts, whose figures equal those of the release
run) / release 1.2:

====== ======= =============== ===============
mode   corner  tile setup      tile hold
====== ======= =============== ===============
full   slow    0.310 / 0.310   0.278 / 0.278
full   typ     2.007 / 2.007   0.157 / 0.157
full   fast    2.961 / 2.961   0.083 / 0.083
safe   slow    3.091 / 3.091   0.278 / 0.278
safe   typ     3.790 / 3.760   0.157 / 0.157
safe   fast    3.889 / 3.868   0.083 / 0.083
shift  slow    3.594 / 3.542   0.264 / 0.264
shift  typ     3.790 / 3.760   0.149 / 0.149
shift  fast    3.889 / 3.868   0.077 / 0.077
====== ======= =============== ===============

Where setup moved, the worst path is the synchronizer's output into
``pll_enable``, a half-period path from a rising to a falling ``pll_clk``
edge, which now passes the new inverter (+0.05 ns at slow). Flat timing of
the changed tile gives the same worst figures as before: setup +0.214 ns in
``full`` at slow and hold +0.065 ns at fast.

The ``pll_clk`` root net also feeds the leg gate and the detector's inverter,
so the leg's own figures are given before and after
(``make eco2_rate_mux_window``, late figures with the sign-off derates):

============================================== ================= =================
figure                                         release 1.1       release 1.2
============================================== ================= =================
``pll_clk`` to the leg gate's clock pin, slow  0.219 to 0.236 ns 0.219 to 0.236 ns
``pll_clk`` to the synchronizer's clock pins   0.195 to 0.216 ns 0.195 to 0.216 ns
leg gate's clock gating hold, full, slow/fast  +0.413 / +0.145   +0.413 / +0.145
``ref_clk`` to allow falling (flag set), slow  0.659 ns          0.712 ns
restart edge to allow rising, slow             1.228 ns          1.350 ns
window of Δ with a runt on ``l2_clk``, slow    -0.27 to +0.44 ns -0.27 to +0.49 ns
============================================== ================= =================

The stop flag's net now drives two more clear pins, so the flag's edges reach
the gate's allow pin 0.05 and 0.12 ns later, and the listed race window
(plan, *Stop detector window*) widens by 0.05 ns at slow. The release of the
new clear meets the flops' removal limit by +1.34 ns and their recovery limit
by +2.76 ns at slow (+0.51 and +3.56 ns at fast), with the clock uncertainty.

====================================================== ============== ==============
clock figure (``make clock_skew``)                     release 1.1    release 1.2
====================================================== ============== ==============
tile insertion, ``pll_clk`` leg                        3.811 ns       3.816 ns
tile insertion, ``ref_clk`` leg                        3.661 ns       3.662 ns
tile skew, ``pll_clk`` leg (flat)                      0.495 ns       0.495 ns
tile skew, ``ref_clk`` leg (flat)                      0.489 ns       0.489 ns
partition in the tile, insertion and skew              1.525 / 0.304  1.525 / 0.304
====================================================== ============== ==============

Every sink of the ``pll_clk`` leg arrives 5 ps later, with no clock wire
changed. The rerouted stop-flag net reaches the leg gate's allow pin, beside
the gate's output, so the likely cause is its coupling to that clock net, but
it was not traced.

Checks
------

On the 1.2 layout and sources: equivalence and its case, the wire changes and
their case, flat timing, skew and insertion, channels, utilization, scan flush
of all 64 chains and capture, the release of the new clear and the detector
window, the exception endpoints under the 1.2 constraints, the restart, rate
switch and safe runs, the stops inside a switch (``make eco2_rate_switch_stop``,
0 of 2,760 restarts fail) with the cases on 1.1's rate mux and on four mutants
of the new clear, the random-start sweep (60 of 60 seeds) and its case, the
same stops judged at the ports on the 1.2 RTL and the changed top's netlist,
the ERROR_ROW tests, the four-state reset, and the hand-off set of 1.2. The
release run of 1.2 repeats them all after both sign-offs.

Picture
-------

``doc/eco2_l2_data_tile.png`` (written by ``make eco2_picture``) shows the
changed region of the top, 1,532 to 1,563 um by 71 to 106 um, with the new
inverter in the first mark colour and the synchronizer's two flops, whose
pins moved, in the second.

For the next change in metal alone
----------------------------------

The layouts hold no spare cells, so any change that needs a gate needs a new
cell and a placement. A metal-only change of the top's rate mux and clock
controller would need spare cells within about 20 um of them (the
southwest quarter near 1,540 um by 90 um): two or three inverters, NAND2,
NOR2, an AND-OR and a MUX2, and one clear-type flop on a ``pll_clk`` leaf,
with inputs tied and placed before the clock tree, so that the tree builder
counts the flop. The partition would want a similar group in each quarter of
its logic, beside the readout and the fail log. The flops' clock pins must
then be moved onto a leaf by metal, which the skew figures above allow.

What was not done
-----------------

The reference synthesis of the 1.2 constraints reports the stop flag's path
to the leg gate's allow pin at -0.88 ns, since the pair of lines that names
``pll_free`` and ``pll_enable`` no longer covers that pin, which the layout's
case values hold (*Exceptions*, *Stop flag*). It serves only as the golden
netlist. The layout was not simulated with delays, and the split of a runt
flag between the cleared flops is an estimate (plan, *Stop detector window*).
