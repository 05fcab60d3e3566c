l2_data_tile: IR drop fed at the outline
=========================================

Up to release 2.0 sign-off fed each supply net of the tile along the whole
length of its TopMetal2 straps, which are the tile's supply pins. The
partitions draw 122 of the tile's 130 mW through TopMetal1 pins that lie
right under those straps, so their current reached them through a TopVia2 and
never ran along the top's grid. A chip grid can only join the tile at its
outline, because TopMetal2 is the kit's top metal and the tile fills it. From
release 2.1 (``l2_data_tile_125_spare``) the top's drop is therefore taken
with feed points on the west and south edges, in sign-off's ``[power]`` table.
The share stays 2.0% for the top. This record covers the 2.0 layout with the
new feed, and a grid fix for the one weak spot it shows.

Current in the 2.0 run
----------------------

We read ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of the 2.0 release
run (sign-off's whole run of ``signoff/l2_data_tile_125.toml``). Its notes
say::

    static, with ideal supplies: VDD over its 71 pin shapes on TopMetal2; VSS over its 73 pin shapes on TopMetal2

============================================ ============ ============
segments                                     VDD          VSS
============================================ ============ ============
total (129.64 mW at 1.2 V)                   108.04 mA    108.04 mA
TopVia2 over each partition's pins           25.51 mA     25.51 mA
TopVia2 over the partitions, four in all     102.05 mA    102.05 mA
TopVia2 elsewhere (the top's own cells)      5.99 mA      5.99 mA
largest TopMetal2 segment                    0.27 nA      0.07 pA
largest TopMetal1 segment                    0.42 mA      0.42 mA
============================================ ============ ============

Every TopMetal2 node was held at the supply, so no current crossed the top's
straps. Each partition took its 25.51 mA (30.61 mW, the figure of its own
run) from the vias straight above its pins, and the 1.48% of 2.0 came from
the top's lower layers alone.

Feed points
-----------

The tile is an L with the notch corner at (2,147.04, 2,147.04) um. Its
TopMetal2 straps run east to west at a 60 um pitch, 4 um wide, with the
lower edge of VSS at y = 19.84 + 60k um and VDD 8 um above. The TopMetal1
straps run north to south at the same pitch (VSS with its west edge at
x = 30.04 + 60k um, VDD 8 um east of it), and stop at the partitions.

================ ================================================================ =====
edge             what reaches it                                                  fed
================ ================================================================ =====
west (x = 0)     every TopMetal2 strap, ending at x = 10.08 um (71 VDD, 72 VSS)   yes
south (y = 0)    71 TopMetal1 straps per net, ending at y = 14.49 um (VDD) and    yes
                 10.71 um (VSS), and no TopMetal2 strap
vertical notch   TopMetal2 straps of the upper half, ending at x = 2,145.04 um    no
                 (35 VDD, 36 VSS)
horizontal notch TopMetal1 stubs of the channel over banks 2 and 3                no
east, north      TopMetal2 ends of the lower half, TopMetal1 ends                 no
================ ================================================================ =====

A west point sits 2 um inside the strap end, at the strap's centre line. On
the south edge each TopMetal1 strap is fed where it meets the lowest
TopMetal2 strap of its net, right above their via. That gives 142 points for
VDD and 143 for VSS. The notch edges are fed only if the L2 controller's grid
joins them, so they stay out of the base case and are shown as a variant.

The table is written from the final database by ``scripts/ir_sources.tcl``,
so it follows the layout. The layout tool runs it with the database in
``ODB`` (here ``build/g125/work/l2_data_tile/final/l2_data_tile.odb``) and
the output file in ``OUT``. ``EDGES`` (default ``west south``) takes any of
``west``, ``south``, ``east``, ``north`` and ``notch``. The script stops with ``FAIL`` when a net has no TopMetal2 strap,
when an edge has no strap of a net, when a TopMetal1 strap meets no TopMetal2
strap of its net, or when a point is not on a TopMetal2 wire of its net. It
failed as intended on the floorplan database (``FAIL  no net VDD``) and on an
unknown edge name. The grid database gives the same table as the final one.

Drop on the 2.0 layout
----------------------

Each run below is ``signoff run <scratch toml> --only power,ir -j 4`` from
the project's root, with a scratch copy of ``signoff/l2_data_tile_125.toml``
plus the ``[power]`` table, and its own folder under the build cache. The
west-and-south run took 212 s (sign-off reports 77 s for power and 210 s for
ir), and the others 208 to 235 s.

============================ ======= ============================= =============================
run                          points  VDD                           VSS
============================ ======= ============================= =============================
2.0 release, strap feed      71/73   1.479%, 17.7 mV at input722   0.031%, 0.37 mV
west and south               142/143 1.953%, 23.4 mV at input727   0.601%, 7.21 mV at input912
west, south and notch        213/214 1.623%, 19.5 mV at input722   0.382%, 4.58 mV at u_bank3
============================ ======= ============================= =============================

With the new feed the partitions' current runs along the straps, up to
3.06 mA in one TopMetal2 segment near the west edge, and the west points take
73 mA of VDD's 108 mA. The partitions' supply node sits 7.4 mV low at bank 3,
the farthest from both edges. VDD passes at 1.953%, only 0.047% under the
2.0% share, which is less than the 0.2% margin we keep. The plan's rough
figure of about 1% more was pessimistic: the feed adds 0.47% on VDD and
0.57% on VSS.

The worst VDD point did not move with the feed. It is a port buffer in the
notch channel over banks 2 and 3 (input722 at (3,058.15, 2,139.20) um), and
the whole channel sat 17.7 mV low even under the old feed. The grid log of
2.0 names the cause 33 times::

    [WARNING PDN-0110] No via inserted between TopMetal1 and TopMetal2 at (2198.0400, 2130.3200) - (2202.0400, 2131.8400) on VDD

The channel's VDD TopMetal1 stubs begin at y = 2,130.32 um, 1.6 um below
the channel's first row, and reach only 1.52 um into the VDD TopMetal2
strap along the partitions' port edge (y = 2,127.84 to 2,131.84 um). A row of
TopVia2 cuts needs 2.04 um (a 0.9 um cut and 0.57 um of enclosure on each
side). Only the east strip's straps have vias there, so the channel's cells
were fed through up to 2 mm of Metal1 rails. VSS is not affected, because its
stubs overlap the channel's VSS strap over its full 4 um.

Grid change
-----------

The grid script of 2.1 (``grade21/grid.patch``) stretches those stubs after
pdngen, down to 1.64 um (the TopMetal1 spacing) off the partitions' port
edge at y = 2,128.68 um, and joins each one to the strap with a single row of
TopVia2 cuts. The supply pins do not change, and 2.0's grid script is
unchanged. We first measured the
change on copies of the 2.0 database, and then laid the tile out again with
it in a scratch copy of the sources. Extra straps were a second try: one
15 um VDD and one 15 um VSS TopMetal2 strap between each pair of the existing
ones (6 um apart), with vias wherever they cross TopMetal1 of their net, on a
database copy only.

=========================================== ======= ============================ ===============
layout                                      points  VDD                          VSS
=========================================== ======= ============================ ===============
2.0, channel stubs joined (database copy)   142/143 0.635%, 7.62 mV at input994  0.601%, 7.21 mV
2.0, extra TopMetal2 straps (database copy) 212/214 1.641%, 19.7 mV at input725  0.272%, 3.27 mV
2.0, both (database copy)                   212/214 0.281%, 3.37 mV at u_bank3   0.272%, 3.27 mV
laid out again with the stubs joined        142/143 0.636%, 7.63 mV at input993  0.601%, 7.21 mV
=========================================== ======= ============================ ===============

The joined stubs alone bring VDD to 0.636%, so the share holds with about
1.4% to spare on each rail. The extra straps halve the strap drop but leave
the channel as it was, so 2.1 does not take them. They would also be new
supply pins for the integrator.

The layout made again with the change (77 s from synthesis to GDS in the
scratch copy) has the same supply pins and the same generated table as 2.0,
with 33 stubs stretched (``grid: 33 channel stubs stretched to 2128.68 um``).
Its timing at the flow's final stage is within 0.14 ns of 2.0's in every mode
and corner, and full mode at slow keeps +0.694 ns. Sign-off's ``grid`` and
``routing`` checks pass on it (``--only power,ir,grid`` in 185 s, ``--only
routing`` in 71 s). Its worst points on both rails are now at the east end of
the channel, the farthest from both edges::

    PASS  grid         7 of 7 items passed, 85 s
    PASS  ir           2 of 2 items passed, 184 s
    drop/VDD  0.63567 % (at most 2), 7.63 mV at input993 (4081.51, 2139.2)
    drop/VSS  0.601 % (at most 2), 7.21 mV at input912 (4018.26, 2135.39)
    PASS  routing      6 of 6 items passed, 71 s

Release 2.1
-----------

The 2.1 top (``l2_data_tile_125_spare``) is laid out with the joined stubs
and signed off with the outline feed, its 285 points generated from its own
final database (``make g21_ir_sources`` compares the table with the layout,
and fails on a table without one of the points). Sign-off's whole run on the
working build gave::

    drop/VDD 0.63408 % (at most 2), 7.61 mV at input975 (4033.51, 2139.2)
    drop/VSS 0.60067 % (at most 2), 7.21 mV at input935 (4021.62, 2136.01)

at 129.47 mW. The partition of 2.1 reads 0.069% (``VDD``) and 0.042%
(``VSS``) against its 1.0%.

========================== ================ ================
layout and feed            VDD              VSS
========================== ================ ================
2.0, strap feed (released) 1.479%           0.031%
2.0, outline feed          1.953%           0.601%
2.1, outline feed          0.634%           0.601%
========================== ================ ================

Not checked
-----------

The database copies were not checked for DRC, and the 15 um straps use a
6 um spacing that we did not check against the kit's wide-metal rules. The
scratch rebuild went through no other sign-off check, and its sources were
the build tree's copy at the time of the run. The 2.1 top, which holds the
same change, passed every sign-off check, the kit's DRC deck included.
The partition's own drop is not part of these figures. Its share (1.0%) is judged in its own
run from its TopMetal1 pins, which these runs do not change.

On the south edge the lowest VSS TopMetal2 strap lies between the edge and
the lowest VDD strap, so the chip's VDD can reach the south points only
through the ends of the VDD TopMetal1 straps. The strap ends also stop
10.08 um (west) and 10.71 to 14.49 um (south) inside the outline. How the
chip's grid bridges that margin has not been agreed with the integrator.
