L2 data-array tile: integration notes
=====================================

These notes are for the team that places the tile on the chip beside its L2
controller. The ports and their behaviour are specified in "L2 data-array
tile: interface", and the reasons behind the numbers below are in "L2
data-array tile: plan".

Outline and placement
---------------------

The tile is an L. Its bounding square is 4,294.08 um on a side, and the
northeast quarter (2,147.04 um square) is cut away for the L2 controller, so
the die is 13.83 mm2. The notch corner lies at (2,147.04, 2,147.04) um from the
tile origin, on the row and site grid. The tile may be placed in R0 or MX only:
the bank port order along the notch edges is written for these two.

================ ========================================= =====================
level            outline                                   placed as
================ ========================================= =====================
``l2_bank``      2,010.00 x 990.36 um, ports on east edge   ``u_bank0`` and ``u_bank1`` R0, ``u_bank2`` and ``u_bank3`` MXR90
``l2_data_tile`` L, 4,294.08 um bounding square             one instance
================ ========================================= =====================

Pins
----

Bank ports sit on the two notch edges, each facing its partition's pins, so a
controller wire runs straight across the notch. Banks 0 and 1 use the
vertical notch edge (Metal3), banks 2 and 3 the horizontal one (Metal2). Pins
are 0.8 um squares at a pitch of at least 1.05 um. ``l2_clk`` is at the notch
corner. Ring ports are on the west edge, and clocks, resets, test and scan
ports on the south edge.

The exact order, with each pin's edge, layer and position, is generated with
the floorplan as ``pin_order.csv`` and is part of the hand-off. The tables
below are generated from it by ``make handoff`` (``pin_order.rst`` of the set)
and copied here from the set of the release.

Bank port order
~~~~~~~~~~~~~~~

Positions count outward from the notch corner, as in ``pin_order.csv``, and the
distances are from the corner to each pin's centre. The controller takes the
same order along its facing edges: its west edge from its southwest corner
northward against the vertical notch edge, and its south edge from that corner
eastward against the horizontal one.

Vertical notch edge
^^^^^^^^^^^^^^^^^^^

1067 pins on Metal3, facing the controller's west edge and numbered northward from the corner.

========= ======== ======== ==== ========================================================================
positions from um  to um    pins ports in order
========= ======== ======== ==== ========================================================================
0         1.05     1.05     1    ``l2_clk``
1-128     206.64   393.12   128  ``bank1_req_data[192:255]`` and ``bank1_rsp_data[192:255]``, alternating
129-256   394.38   581.28   128  ``bank1_req_data[128:191]`` and ``bank1_rsp_data[128:191]``, alternating
257       582.54   582.54   1    ``bank1_req_valid``
258       584.22   584.22   1    ``bank1_req_ready``
259       585.48   585.48   1    ``bank1_req_write``
260-268   587.16   598.92   9    ``bank1_req_row[0:8]``
269       600.18   600.18   1    ``bank1_rsp_valid``
270-273   601.86   606.06   4    ``bank1_rsp_corrected[0:3]``
274-277   607.74   611.94   4    ``bank1_rsp_uncorrectable[0:3]``
278-405   613.62   800.10   128  ``bank1_req_data[64:127]`` and ``bank1_rsp_data[64:127]``, alternating
406-533   801.78   988.26   128  ``bank1_req_data[0:63]`` and ``bank1_rsp_data[0:63]``, alternating
534-661   1,217.00 1,403.48 128  ``bank0_req_data[192:255]`` and ``bank0_rsp_data[192:255]``, alternating
662-789   1,404.74 1,591.64 128  ``bank0_req_data[128:191]`` and ``bank0_rsp_data[128:191]``, alternating
790       1,592.90 1,592.90 1    ``bank0_req_valid``
791       1,594.58 1,594.58 1    ``bank0_req_ready``
792       1,595.84 1,595.84 1    ``bank0_req_write``
793-801   1,597.52 1,609.28 9    ``bank0_req_row[0:8]``
802       1,610.54 1,610.54 1    ``bank0_rsp_valid``
803-806   1,612.22 1,616.42 4    ``bank0_rsp_corrected[0:3]``
807-810   1,618.10 1,622.30 4    ``bank0_rsp_uncorrectable[0:3]``
811-938   1,623.98 1,810.46 128  ``bank0_req_data[64:127]`` and ``bank0_rsp_data[64:127]``, alternating
939-1066  1,812.14 1,998.62 128  ``bank0_req_data[0:63]`` and ``bank0_rsp_data[0:63]``, alternating
========= ======== ======== ==== ========================================================================

Horizontal notch edge
^^^^^^^^^^^^^^^^^^^^^

1066 pins on Metal2, facing the controller's south edge and numbered eastward from the corner.

========= ======== ======== ==== ========================================================================
positions from um  to um    pins ports in order
========= ======== ======== ==== ========================================================================
0-127     206.64   393.12   128  ``bank2_req_data[192:255]`` and ``bank2_rsp_data[192:255]``, alternating
128-255   394.38   581.28   128  ``bank2_req_data[128:191]`` and ``bank2_rsp_data[128:191]``, alternating
256       582.54   582.54   1    ``bank2_req_valid``
257       584.22   584.22   1    ``bank2_req_ready``
258       585.48   585.48   1    ``bank2_req_write``
259-267   587.16   598.92   9    ``bank2_req_row[0:8]``
268       600.18   600.18   1    ``bank2_rsp_valid``
269-272   601.86   606.06   4    ``bank2_rsp_corrected[0:3]``
273-276   607.74   611.94   4    ``bank2_rsp_uncorrectable[0:3]``
277-404   613.62   800.10   128  ``bank2_req_data[64:127]`` and ``bank2_rsp_data[64:127]``, alternating
405-532   801.78   988.26   128  ``bank2_req_data[0:63]`` and ``bank2_rsp_data[0:63]``, alternating
533-660   1,217.00 1,403.48 128  ``bank3_req_data[192:255]`` and ``bank3_rsp_data[192:255]``, alternating
661-788   1,404.74 1,591.64 128  ``bank3_req_data[128:191]`` and ``bank3_rsp_data[128:191]``, alternating
789       1,592.90 1,592.90 1    ``bank3_req_valid``
790       1,594.58 1,594.58 1    ``bank3_req_ready``
791       1,595.84 1,595.84 1    ``bank3_req_write``
792-800   1,597.52 1,609.28 9    ``bank3_req_row[0:8]``
801       1,610.54 1,610.54 1    ``bank3_rsp_valid``
802-805   1,612.22 1,616.42 4    ``bank3_rsp_corrected[0:3]``
806-809   1,618.10 1,622.30 4    ``bank3_rsp_uncorrectable[0:3]``
810-937   1,623.98 1,810.46 128  ``bank3_req_data[64:127]`` and ``bank3_rsp_data[64:127]``, alternating
938-1065  1,812.14 1,998.62 128  ``bank3_req_data[0:63]`` and ``bank3_rsp_data[0:63]``, alternating
========= ======== ======== ==== ========================================================================

Clocks
------

The controller must be clocked from ``l2_clk``, which is the tile's core
clock, split from the clock trunk at the notch corner together with the four
partition branches. Bank port budgets are 3.48 ns each way in ``full``
(8.0 ns in ``safe``, 16 ns in ``shift``), counted from ``l2_clk`` at the tile
pin. Bank outputs are constrained with a minimum output delay of -0.6 ns, which
covers the controller's own clock latency from its ``l2_clk`` pin plus its hold
time. A controller whose latency plus hold exceeds 0.6 ns at the fast corner
must pad its own inputs. Bank inputs may change 0 ns after the edge.

``pll_clk``, ``ref_clk``, ``ring_clk`` and ``shift_clk`` are independent. The
constraints of each mode (``constraints/l2_data_tile/``) define every clock
that can run in that mode and give each exception a written reason.

Power
-----

The tile's grid reaches TopMetal2, which carries power only. The chip's grid
should connect to the TopMetal2 straps of ``VDD`` and ``VSS``. The static drop
budget of 3% per rail is shared: 1.5% inside each partition and 1.5% in the
top, measured from the TopMetal2 straps. The partitions' SRAM array supply
(``VDDARRAY``) is joined to ``VDD`` inside the partition. Sign-off measured 0.045% inside the
partition and 1.29% (15.4 mV) at the tile, with the tile's power taken from
the partition's timing view (123 mW at the tile, 29.1 mW in one partition).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and must be
held for at least 640 ns (16 ``ring_clk`` periods). A core reset drains
accepted reads before it resets the banks, so the controller sees every
accepted read answered. Each reset is released into every clock domain
through a two-flop synchronizer, so the controller may release them at any
time against the clocks.

Modes and test access
---------------------

The tile is timed in three modes. ``full`` is mission use at ``pll_clk``
(115 MHz), ``safe`` is mission use at ``ref_clk`` (50 MHz) after a switch of
``RATE`` or a stop of the PLL, and ``shift`` is scan shifting at ``shift_clk``
(25 MHz). The at-speed capture burst of scan test runs at ``pll_clk`` and is
timed in ``full``, where ``test_mode`` is left free.

``test_mode`` must be static in mission use and changed only with all four
clocks stopped, ``ref_clk`` included. With ``test_mode`` 1 the chains shift on
``shift_clk`` while ``scan_en`` is 1, through the 8 channels ``scan_in[7:0]``
and ``scan_out[7:0]``, and the capture burst follows the fall of ``scan_en``
as ``CAPTURE`` sets it. ``CAPTURE`` and ``RATE`` are written through the ring
before ``test_mode`` rises, and refuse writes in test mode. The tester must
wait at least the settle count after ``scan_en`` falls, which the plan derives
from the ``scan_en`` tree. ``scan_out`` is held low outside test mode. The
memory BIST is reached through the ring registers in mission use and needs no
test port. Both are specified in *L2 data-array tile: interface*.

Late changes
------------

The layout is frozen with the release. A late change is made as an ECO on the
routed database of the release, not by rerunning the flow: the frozen RTL and
scripts stay as they are, so that ``make`` still rebuilds the released
database, and the change is a scripted stage on that database (placement of
the new or resized cells, incremental global route, detailed route of the
touched nets only, fill), with any RTL or test change as a patch that make
applies to a copy. The changed tile gets a sign-off configuration of its own
with the same limits and a ``[frozen]`` table that holds every other cell and
wire as released, and the set is written again by ``make handoff``. The tile
has no spare cells, so a change that needs logic needs placement room near
the logic it changes, which the ECO clears of fill.

Release 1.1 is such a change: ``ERROR_ROW`` at offset 0x03 of each bank
window. The partition's ECO adds 11 scan registers, 35 gates and two scan-enable buffers beside the
readout and the stage-D flags, and stitches each register into the nearest
chain, so four of the partition's 14 chains grow (chains 4, 6, 7 and 9, by
1, 7, 1 and 2 flops). The top's ECO adds five gates to the bank-window
decode. No port, pin, pin position, outline or placed cell of either level
moves, and the clock tree only gains the 11 registers as sinks on its
existing leaves. The partition's abstract keeps every pin and shape of
release 1.0.1, and its timing views are written again from the changed
layout. ``make eco_handoff`` writes the set of release 1.1 from the changed
layouts, and its manifest names the ECO.

Release 1.2 changes the top again, on 1.1's changed top: the rate mux's stop
flag also sets the ``pll_clk`` leg's synchronizer of the ``ref_clk`` leg's
state to "off". The ECO moves four pins of that synchronizer's two flops and
adds one inverter. No clock net, port, pin or placed cell moves, and the
partition is 1.1's, with the same views. The 1.2 constraints differ from
1.1's only in the stop flag's exceptions (*Exceptions*, *Stop flag*), and the
set carries them. ``make eco2_handoff`` writes the set of release 1.2 into
``build/handoff_1_2/``, and its manifest names the ECO of each level.

Hand-off views
--------------

``make handoff`` collects the latest build of both levels into
``build/handoff/`` and writes the tile's own abstract, timing models and
written-back constraints beside it. ``MANIFEST.rst`` in that folder names the
commit the set was collected at, says whether the tree had uncommitted
changes, and shows for each flow stage whether the inputs it recorded still
match the tree. ``SHA256SUMS`` holds the sum of every other file.

=================================== ===================================================================
file                                content
=================================== ===================================================================
``l2_data_tile.gds``                the tile, with the kit's cells, the SRAMs and the partitions merged
``l2_data_tile.v``                  the tile's final netlist, partitions as instances of ``l2_bank``
``l2_data_tile_<rc>.spef``          the tile's extraction at ``max``, ``nom`` and ``min`` RC
``l2_data_tile.lef``                the tile's abstract, blocked over the L only
``l2_data_tile_<corner>.lib``       the tile's timing model in ``full`` mode
``l2_data_tile_safe_<corner>.lib``  the tile's timing model in ``safe`` mode
``l2_data_tile_shift_<corner>.lib`` the tile's timing model in ``shift`` mode
``l2_bank.lef``                     the partition's abstract
``l2_bank_<corner>.lib``            the partition's timing model in ``full`` mode
``l2_bank.gds``, ``l2_bank.v``      the partition's layout and final netlist
``l2_bank_<rc>.spef``               the partition's extraction at ``max``, ``nom`` and ``min`` RC
``pin_order.csv``                   every tile port with its edge, position, layer and centre
``pin_order.rst``                   the bank ports' order along each notch edge, included under Pins
``constraints/<level>/``            each mode as kept, with the reason of every exception
``constraints/<level>/written/``    each mode at each corner, written back by the timer
``runs/``                           the run records and their table
=================================== ===================================================================

Each GDS defines every cell once under its own name, with no ``$`` suffix, so
a chip merge can take it as it is. The kit's cells, SRAMs and vias are
defined once and referenced by both the top's cells and the partition's
layout. The kit's two SRAM files define four subcells apart, which differ in
the layer of their boundary marker: those of the 512x32 SRAM keep its own
layout under names that begin with ``RM_IHPSG13_1P_512x32_c2_bm_bist_``. The
read-back fails on a name that is defined twice or carries a ``$`` suffix.

The corners are ``slow``, ``typ`` and ``fast``. Each is timed with its own
extraction: slow with max RC, typical with the flow's nominal extraction and
fast with min RC. The max and min files are the nominal extraction with every
capacitance scaled by 1.12 and 0.88, the figures that sign-off uses for the
slow and fast corners.

Abstracts
~~~~~~~~~

The tile's abstract has the 4,294.08 um bounding square as its size. Its
outline is given on the ``OVERLAP`` layer, and every layer that the tile uses
is blocked over the L only, so the northeast quarter is free for the
controller. Pins on the notch edges touch the quarter's edge and never enter
it.

Timing models
~~~~~~~~~~~~~

Each model was written in a session with only its corner loaded, from the
constraints without ``set_driving_cell``. A Liberty cell holds one set of case
values, so the tile has a model for each mode. The partition's models are
written in ``full`` mode only, and the tile reads them in every mode. Views of
the partition written under the ``safe`` and ``shift`` constraints show that
the full-mode view carries each of their arcs, with the same delays and with
checks at least as large, within 1 ps (``make DESIGN=l2_bank view_arcs``).

The changed partition of release 1.1 is checked the same way by ``make
eco_view_arcs``. It writes the ``safe`` and ``shift`` views from the changed
layout into ``build/eco/l2_bank/views_by_mode/``, one corner a session, and
holds them against the full-mode views in ``build/eco/l2_bank/views/``, from
which the tiles of 1.1 and 1.2 were built. It fails if any view is missing or
if the full-mode views were not written from the same layout and constraints.
On the changed layout (database ``4db347c1``), every table of both modes
(2,540 at each corner) stands in the full-mode view:

====== ==================================== =====================================
corner largest shortfall, ``safe`` (ps)      largest shortfall, ``shift`` (ps)
====== ==================================== =====================================
slow   0.01                                 0.34
typ    0.01                                 0.12
fast   0.01                                 0.12
====== ==================================== =====================================

The check fails on its case, a full-mode view with the hold checks of
``chain_in[0]`` cut to zero.

The tile model cannot carry the forwarded clock as a clock. It has a
combinational clock arc from the mode's core clock port (``pll_clk``,
``ref_clk`` or ``shift_clk``) to ``l2_clk``, and the checks and arcs of the
bank ports are related to that port clock. At the chip, ``l2_clk`` should be
created as a generated clock on the tile's ``l2_clk`` pin, combinational from
the port clock, and the bank port budgets set against it as the tile's
constraints set them. The model's arcs hold no derate, so the chip's
constraints must apply the same 5% early and late derates. With both, the
model reproduces the tile's own arrivals within 5 ps but cannot give back the
reconvergence credit of the trunk that the bank registers and ``l2_clk`` share,
so it is pessimistic on every bank port.

The pessimism is the tile's own slack less the model's, taken for setup and
hold of the bank inputs and outputs by the read-back's model check
(*Read-back* below). Its range covers these four figures in all three modes,
and the worst bank port is the model's least slack in ``full``:

====== ============== ============== ============== ==============
corner 1.0            1.0.1          1.1            1.2
====== ============== ============== ============== ==============
slow   0.18 to 0.26   0.15 to 0.27   0.15 to 0.27   0.15 to 0.28
typ    0.11 to 0.16   0.09 to 0.16   0.09 to 0.16   0.09 to 0.16
fast   0.07 to 0.10   0.06 to 0.10   0.06 to 0.10   0.06 to 0.10
====== ============== ============== ============== ==============

====== ============= ================ ================ ================ ================
corner worst port    1.0              1.0.1            1.1              1.2
====== ============= ================ ================ ================ ================
slow   output setup  +0.016 (+0.271)  +0.051 (+0.323)  +0.048 (+0.321)  +0.044 (+0.321)
typ    input hold    +0.482 (+0.636)  +0.499 (+0.660)  +0.502 (+0.663)  +0.500 (+0.663)
fast   input hold    +0.287 (+0.388)  +0.298 (+0.399)  +0.299 (+0.400)  +0.298 (+0.400)
====== ============= ================ ================ ================ ================

Pessimism is in ns, and the worst port is given as the model's slack with the
tile's in parentheses, in ns. The figures of 1.0 were entered with the
read-back on the layout of that time (commit ``ed5fe6a``, ahead of the release
commit ``f3af247``), and which modes their range covers is not recorded. The
others were made by ``make tile_model_pessimism``, which repeats the
read-back's model check on one tile layout with one set of partition views
and writes the figures into ``build/eco2/views/``. These runs read the builds
below, named with the first digits of the MD5 sum of the tile's database:

======= ==================================== ============================== ==========
release tile layout                          partition views                database
======= ==================================== ============================== ==========
1.0.1   ``build/l2_data_tile/final``         ``build/l2_bank/views``        ``cd34445a``
1.1     ``build/eco/l2_data_tile/layout``    ``build/eco/l2_bank/views``    ``ed45d898``
1.2     ``build/eco2/l2_data_tile/layout``   ``build/eco/l2_bank/views``    ``cb451764``
======= ==================================== ============================== ==========

No figure of 1.1 or 1.2 moves by more than 4 ps from 1.0.1. The 1.0.1 figures
are those of the read-back of the 1.0.1 set, to the last digit, in every mode
and corner but ``full`` at slow, whose log the read-back's case writes over.
With the model, the chip sees the bank outputs' setup at slow with 44 ps of
slack in release 1.2, where the tile itself has 321 ps.

The model also leaves out exceptions given with ``-to`` or ``-through``. The
crossing bound of 8 ns on ``scan_out`` and its missing hold check, and the
bounds on ``core_rst_n``, ``ring_rst_n``, ``test_mode`` and ``scan_in``, which
appear in the model as plain setup checks, must be restated at the chip. They
stand in the written constraints. Flat timing with the netlists and
extractions of both levels needs no model.

Constraints
~~~~~~~~~~~

The files under ``written/`` are the mode files as the timer read them and
wrote them back: no file is sourced, every figure is literal, and each port
budget that counts from the registers' mean clock arrival names its reference
register. They are written for each corner because the partition's earliest
bank input counts from its mean clock arrival, which differs by corner. The
tile's files differ between corners only in the reference register of the
ring ports. The reasons of the exceptions are in the source files beside them.

Read-back
~~~~~~~~~

``make handoff_check`` reads each view back and fails on any miss:

* The sums match, and the partition views, abstract and extraction of the set
  are the ones that the tile and the partition views were built from.
* Both abstracts and every timing model load in the timer beside their level's
  netlist and name the same ports, and the tile's notch quarter holds no
  obstruction and no pin.
* Each mode at each corner times the netlist of the set to the same worst
  setup and hold slack with the written constraints as with the source ones,
  within 1 ps.
* Each tile model, alone in a wrapper with the written budgets on its bank
  ports, is never more than 5 ps better than the tile's own timing.
* The merged layouts hold every cell master that their netlists use.

``make handoff_check_case`` shows each part failing once on a bad copy of one
file of the set.

The 125 MHz grade
-----------------

Release 2.0 adds a 125 MHz grade of the same tile. It is a drop-in for the
115 MHz grade: the outline, pins, pin order, modes, clock names and behaviour
at every port are the same, which sign-off's ``[frozen]`` tables hold against
the 115 MHz layouts. What differs for the integrator is the timing.

================================ ============ ============
figure                           115 MHz      125 MHz
================================ ============ ============
``pll_clk`` period               8.696 ns     8.0 ns
setup uncertainty                0.261 ns     0.24 ns
bank port budget, full mode      3.48 ns      3.2 ns
``l2_clk`` output delay, max     3.48 ns      3.2 ns
``l2_clk`` output delay, min     -0.6 ns      -0.6 ns
longest crossing bound           8.0 ns       7.0 ns
``pll_clk`` duty cycle needed    44.8-54.9%   48.9-51.2%
================================ ============ ============

The duty-cycle range keeps both phases of ``l2_clk`` at 3.9 ns or more at
slow and fast, with one derate on both edges of the tile's clock path. At
8.0 ns the tile's own duty distortion leaves little of the 0.1 ns between the
half period and the 3.9 ns phase, so the PLL's output must hold its duty to
about 50 +/- 1%. Taken with an early fall against a late rise and no
pessimism removed, the high phase at slow reads 3.737 ns, which is listed as
a miss of the grade (run record *Clocks of the 125 MHz grade*).

The grade's hand-off set (``make g125_handoff``, in ``build/handoff_2_0``)
has the same files as 1.2's, with the SDC by mode at 8.0 ns.

Release 2.1: spare cells and the supply feed
--------------------------------------------

Release 2.1 is the 125 MHz grade laid out again with spare cells, and it is
the grade's tape-out base. Later changes of the grade are made in metal and
vias alone. Nothing changes at the pins: the outline, pins, pin order, modes,
clocks, timing budgets and duty range are those of 2.0, and sign-off's
``[frozen]`` tables hold them against the 115 MHz layouts as for 2.0. Each
partition holds 48 spare cells and the top 50, with their tie cells (about
0.1% of the partition's cell area). The spares are listed by group in the
plan (*Spare cells*).

From 2.1 the top's drop is judged as the chip will feed it, at the outline.
The chip's grid must join the tile's ``VDD`` and ``VSS`` on its west and
south edges, where sign-off places one feed point on each strap end (142 for
``VDD``, 143 for ``VSS``, written by ``scripts/ir_sources.tcl``). Every
TopMetal2 strap ends on the west edge, 10.08 um inside the outline, 4 um wide
at a 60 um pitch per net, with the lower edge of ``VSS`` at y = 19.84 + 60k um
and ``VDD`` 8 um above it. No TopMetal2 strap ends on the south edge. There
71 TopMetal1 straps of each net end 10.71 um (``VSS``) and 14.49 um (``VDD``)
inside the outline, and each joins the lowest TopMetal2 strap of its net.
Because the lowest ``VSS`` strap lies between the south edge and the lowest
``VDD`` strap, the chip's ``VDD`` reaches the south edge through those
TopMetal1 ends only. The notch edges also carry strap ends (35 ``VDD`` and 36
``VSS`` on the vertical one), but the tile does not count on them, since the
L2 controller's grid need not join them. How the chip's grid bridges the
10 to 14.5 um between the outline and the strap ends is for the chip's grid
to settle.

The partitions keep taking their current from their TopMetal1 pins under the
tile's TopMetal2 straps. The 3% static drop per rail is shared as 1.0% inside
a partition and 2.0% in the top. With the outline feed the 2.0 layout's top
read 1.95% on ``VDD``, because the ``VDD`` TopMetal1 stubs of the notch
channel over banks 2 and 3 had no cut to their TopMetal2 strap. 2.1 joins
them (run record *IR drop fed at the outline*). The supply pins are those of
2.0, and none is added.

The hand-off set of 2.1 (``make g21_handoff``, in ``build/handoff_2_1``) has
the same files as 2.0's. The release run
records a digest of 2.1's final databases and GDS (``make g21_digest``), which
any later build of 2.1 is compared with before a metal-only change.

Release 2.1.1: the stop latch
-----------------------------

Release 2.1.1 changes 2.1's top in metal and vias alone. The rate mux's stop
detector now holds its low stop's term in a latch, made of the rate mux
group's spare latch and one spare NOR, which narrows the race of a ``pll_clk``
restart near the end of a low stop (plan, *Stop detector window*). Every base
layer is 2.1's, cell for cell and fill for fill, as sign-off's ``[frozen]``
check with ``base_layers`` shows against 2.1's final top. The partition is
2.1's, unchanged.

Nothing changes at the pins. The outline, pins, pin order, supply pins and
feed points, modes, clocks, timing budgets and hand-off files are those of
2.1. No cell stands in series with ``pll_clk`` on its way to ``l2_clk``. The
figures of ``l2_clk`` that the integrator relies on, from the layout with
sign-off's extraction, are:

=============================================== ================== ==================
figure                                          2.1                2.1.1
=============================================== ================== ==================
``l2_clk`` phases, one derate on both edges     3.975 ns and more  3.977 ns and more
``l2_clk`` high phase cross-derated, slow       3.725 ns           3.724 ns
``pll_clk`` duty cycle needed                   49.06-51.29%       49.04-51.29%
insertion from ``pll_clk`` / ``ref_clk``        3.916 / 3.818 ns   3.917 / 3.818 ns
skew across the tile                            0.519 ns           0.519 ns
=============================================== ================== ==================

The duty range is a little wider. The cross-derated phase and the
``pll_clk`` insertion are 1 ps worse, from the coupling of the changed nets
beside the ``pll_clk`` leg's clock wires.

What remains of the race is a window of the restart edge, +0.699 to +0.914 ns
after the 4th ``ref_clk`` edge at slow and +0.288 to +0.375 ns at fast, where
2.1 had -0.234 to +0.770 ns and -0.101 to +0.323 ns. A PLL that stops low for
60 to 80 ns with the ``pll_clk`` leg on and restarts within that window can
still give one short ``l2_clk`` pulse, against the interface's 3.9 ns bound.
It stays a listed weakness of the grade. Stops of other lengths, and stops
with the ``pll_clk`` leg off, are not exposed.

The hand-off set of 2.1.1 (``make g211_handoff``, in ``build/handoff_2_1_1``)
has the same files as 2.1's. Its manifest names 2.1's final top as the start
of the change, with its sum, and lists the spares taken into use.

Release 3.0: the 1,024-row derivative
-------------------------------------

Release 3.0 is a derivative for a processor variant with twice the L2
capacity: each bank holds 1,024 rows, so the tile stores 128 KiB. It is a tile
of its own, ``l2_data_tile_1024`` with four ``l2_bank_1024`` partitions, and
its GDS, LEF, Liberty and netlists carry those names, so they can sit in one
library beside the 512-row tile's. It runs at 115 MHz and keeps the 512-row
tile's clocks, modes, resets, port budgets, scan, ring and registers, except
for what "L2 data-array tile, 1,024-row derivative: interface" lists. Sizes
are derived in "L2 data-array tile, 1,024-row derivative: plan".

What differs for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``bankN_req_row`` is 10 bits, so each notch edge carries 1,068 bank pins
  (534 a bank) instead of 1,066.
- The outline is larger. The bounding square is 4,777.92 um on a side, and
  the notch left for the L2 controller is 2,630.88 um square, so the L is
  15.91 mm2. The notch corner lies at (2,147.04, 2,147.04) um from the tile
  origin, on the row and site grid, as before. The tile may be placed in R0 or
  MX only.
- The bank pins stand farther out along the notch edges (table below), and
  the L2 controller's facing edges must be 2,630.88 um long.
- The fail log entries and ``ERROR_ROW`` carry the row in bits ``[9:0]``, and
  a March element takes 1,024 rows.
- The top's drop is fed at the outline as in 2.1, with the share of 1.5% in
  the top and 1.5% in each partition.

====================== ================================================== =================================================
level                  outline                                            placed as
====================== ================================================== =================================================
``l2_bank_1024``       2,010.00 x 1,281.42 um, ports on the east edge     ``u_bank0`` and ``u_bank1`` R0, ``u_bank2`` and
                                                                          ``u_bank3`` MXR90
``l2_data_tile_1024``  L, 4,777.92 um bounding square, 2,630.88 um notch  one instance
====================== ================================================== =================================================

Pins
~~~~

Banks 0 and 1 use the vertical notch edge (Metal3), banks 2 and 3 the
horizontal one (Metal2), with ``l2_clk`` at the corner. Ring ports are on the
west edge, and clocks, resets, test and scan ports on the south edge. The
exact order, with each pin's edge, layer and position, is ``pin_order.csv``
of the hand-off set, written by the floorplan script, and ``pin_order.rst``
of the set gives it as tables. Within a bank the order is 1.2's with the
tenth row bit added. Distances count from the notch corner to each pin's
centre.

=============================== ============ ============================
edge, bank                      positions    first to last pin
=============================== ============ ============================
vertical, ``l2_clk``            0            1.05 um
vertical, bank 1                1 to 534     371.54 to 1,299.32 um
vertical, bank 0                535 to 1068  1,672.96 to 2,600.74 um
horizontal, bank 2              0 to 533     371.54 to 1,299.32 um
horizontal, bank 3              534 to 1067  1,672.96 to 2,600.74 um
=============================== ============ ============================

Supply
~~~~~~

The chip's grid joins the tile's ``VDD`` and ``VSS`` at the west and south
edges, as for 2.1. Every TopMetal2 strap ends on the west edge, 10.08 um
inside the outline and 4 um wide (79 ``VDD`` and 80 ``VSS`` feed points), and
on the south edge the lowest TopMetal2 strap of each net takes the TopMetal1
straps that end there (79 points each, ``VSS`` at y = 21.84 um and ``VDD`` at
y = 29.84 um). That makes 317 feed points, written from the layout by
``scripts/ir_sources.tcl`` and checked against it by ``make
d30_tile_ir_sources``. With this feed the top's drop is 0.98% (11.7 mV)
against its 1.5%, and a partition's 0.057% against its 1.5%. The partitions
take their current from their TopMetal1 pins under the tile's TopMetal2
straps.

Timing at the pins
~~~~~~~~~~~~~~~~~~

The bank port budgets are the tile's: 3.48 ns at the pins in ``full``,
8.0 ns in ``safe`` and 16.0 ns in ``shift``, against ``l2_clk`` at its pin.
The tile meets them with 1.73 ns or more of setup at slow in ``full``, its
worst setup with the partitions by their views. The bank outputs' hold at
fast was +0.30 ns or more against the -0.6 ns minimum output delay on the
layout before the reset and scan enable mend, and was not measured again;
the tile's worst hold at fast is +0.025 ns, at the rate mux. ``l2_clk``
leaves the tile 4.21 ns after ``pll_clk`` (3.90 ns after ``ref_clk``) at
slow, 0.39 ns later than 1.2's, and the partition clock pins arrive within
0.087 ns of it.

The stop latch's window of the ``pll_clk`` restart edge that can give one
short ``l2_clk`` pulse is +0.554 to +0.662 ns after the 4th ``ref_clk`` edge
at slow and +0.229 to +0.276 ns at fast, half as wide as 2.1.1's. It stays a
listed weakness. At the ``l2_clk`` pin the phases are 4.328 ns and more with
one derate on both edges, and 4.061 ns cross-derated, at slow. The tile
needs a ``pll_clk`` duty of 45.08 to 55.13% for the 3.9 ns bound read with
one derate, and 48.15 to 52.20% read cross-derated.

The hand-off set of 3.0 (``make d30_handoff``, in ``build/handoff_3_0``) has
the files of 2.1.1's set under the derivative's names, with the tile's
timing models in each mode and corner, and its read-back is ``make
d30_handoff_check``.
