l2_bank: global-route layer adjustments
=======================================

``l2_bank`` routes signals on Metal1 to Metal5. The tracks on those layers now
follow the site and row grid (0.48 um across, 0.42 um along) instead of the
platform's, and the global router's capacity on each layer is cut by an
adjustment that keeps room for the detailed router. We judged each setting at
global route, before detailed routing, on overflow after the first route and
after the incremental route that follows timing repair.

Runs
----

An overflow here is a gcell edge over its adjusted capacity, and every one of
them still had free tracks. In the first table the first three rows
are from ``make grt`` on one clock-tree layout. The last two followed the
larger setup margins described in *l2_bank: setup at sign-off after routing*,
and the last also the SRAM clock buffers of *l2_bank: clock tree and the SRAM
clock pins*, so their clock-tree layouts differ.

At ``FAIL_LOG_DEPTH`` 4:

============================ ========= =================== ===================
Metal1 to Metal5             density   first route         after repair
============================ ========= =================== ===================
0.30 0.65 0.50 0.15 0.15     0.60      10 edges            8 edges
0.30 0.55 0.40 0.15 0.15     0.60      3 edges             1 edge
0.30 0.45 0.40 0.15 0.15     0.60      1 edge              0
0.30 0.45 0.40 0.15 0.15 *   0.60      1 edge              2 edges
0.30 0.35 0.35 0.15 0.15 *   0.60      1 edge              0
============================ ========= =================== ===================

\* with the setup margins of 0.20 ns after the tree and 0.40 ns at global route.

At ``FAIL_LOG_DEPTH`` 6, with the slow corner's capacitance scaled as in
*l2_bank: fail-log depth 6 and the slow corner's wire capacitance*, where the
last column counts the loops that the wiring check then found after detailed
routing:

============================ ========= =============== =============== =======
Metal1 to Metal5             density   first route     after repair    loops
============================ ========= =============== =============== =======
0.30 0.35 0.35 0.15 0.15     0.60      1 edge          2 edges         2
0.30 0.30 0.30 0.15 0.15     0.60      1 edge          1 edge          4
0.30 0.35 0.35 0.15 0.15     0.55      0               0               3
0.30 0.30 0.30 0.15 0.15     0.55      0               0               0
============================ ========= =============== =============== =======

The overflow sat in the channel under the north SRAM row (the tightest gcells
were near x = 1,354 um, y = 600 um) and at the stage-C registers of word 3, on
Metal2, where the decoders and the bypass muxes meet. The congestion report of
the fourth row named nets such as ``stage_c_data[246]``::

    violation type: Vertical congestion
        comment: capacity:8 usage:9 congestion:1
        bbox = (1411.2000, 280.8000) - (1418.4000, 288.0000) on Layer -

Fix
---

We kept 0.30, 0.35, 0.35, 0.15 and 0.15 at depth 4. At depth 6 the repairs
grew and the overflow came back, so the placement density came down to 0.55
and Metal2 and Metal3 to 0.30. That global route has no overflow at all, and
the detailed router then closed with no violation and no loop; the detailed
route with fill takes about 7 s on 4 threads. Total wire is 1.87 m.

Not tried: a soft blockage over the channel under the north row, which would
have spread the cells there rather than cut Metal2 less.
