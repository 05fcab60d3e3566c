l2_data_tile: clock trunk to the notch corner
==============================================

The core clock of the tile leaves the clock controller by the clock pins on
the south edge. *L2 data-array tile: plan*, section *Clock tree*, asks for one
trunk from there to the notch corner, where it splits to the four partition
clock pins and to ``l2_clk``, with the pins within 0.1 ns of each other, and
for the tile's registers to meet 5.1 ns of insertion and 0.7 ns of skew with
OCV at slow.

First tree
----------

The tree builder alone, on the placed tile with the partitions' slow Liberty,
built a tree of 40 levels on the core clock, with latencies from 0.34 to
4.63 ns at its sinks, a largest register slew of 348 ps and 35.9 mm of clock
wire. It balanced the top's registers against the partitions' insertion from their
Liberty through long chains, and the top's registers came out at 5.06 ns.

Trunk
-----

``cts.tcl`` now builds the trunk itself: seven ``sg13g2_buf_16`` every
400 um or less from the controller's output north and east to a point 18 um
inside the notch corner, one ``sg13g2_buf_16`` a partition pin there, and the
RTL's ``l2_clk`` buffer moved to the same point. Trunk and branches are
dont-touch and routed on Metal5 and TopMetal1. The tree builder then builds a
tree on every net that reaches a register, the root net included, where the
first trunk buffer is a sink with the partitions' insertion behind it.

Two estimates misled the balancing:

- Placement estimates price the trunk on TopMetal1 about 0.25 ns slower than
  extraction. Delay cells chosen on them in front of banks 1 and 2 overshot,
  and the extracted pin window was 0.237 ns. The pins are now timed on global
  routes, every delay cell is routed in before it is judged, and the finest
  step is an ``sg13g2_buf_16`` with its small load (about 0.1 ns).
- The tree builder balanced the top's registers against the slow trunk of the
  placement estimate, so they came out late against the partitions' registers
  and the extracted tile skew was 0.723 ns. The offset that the builder chose
  is kept, and the trunk gets delay cells at its root until, on global routes,
  the pins are that far behind the registers again, plus 0.1 ns that global
  routes still read too slow (``trunk_route_allowance``).

Results
-------

``make clock_skew`` on sign-off's extraction of the final top, with the
partition's netlist and extraction (``FAIL_LOG_DEPTH`` 6, 990.36 um high) by
instance::

    pass  tile insertion of pll_clk_core from its port: 3.917 ns, limit 5.1
    pass  partition clock pins and l2_clk within 0.023 ns (2.336 2.324 2.323 2.335 2.345), limit 0.1
    pass  tile skew: 0.530 ns over 13191 sinks, limit 0.7 (early to late arrivals: top 3.310 to 3.780,
          u_bank0 3.381 to 3.917, u_bank1 3.295 to 3.821, u_bank2 3.293 to 3.819, u_bank3 3.378 to 3.913; 0.094 ns shared)
    pass  skew between banks 0 and 3: 0.305 ns, limit 0.7
    pass  tile insertion of ref_clk_core from its port: 3.780 ns, limit 5.1

The first three columns were read with an earlier partition (depth 4,
2,550 sinks a bank), the last with the final one (depth 6, 3,152 sinks).

============================== ============ ============ ============ ============ ==========
figure                         pads placed  pads on      trunk root   final        target
                               by estimate  routes       delay
============================== ============ ============ ============ ============ ==========
partition pins and l2_clk      0.237 ns     0.021 ns     0.021 ns     0.023 ns     0.1 ns
tile skew with OCV             0.689 ns     0.723 ns     0.551 ns     0.530 ns     0.7 ns
tile insertion, pll_clk leg    4.076 ns     3.927 ns     4.007 ns     3.917 ns     5.1 ns
tile insertion, ref_clk leg    3.928 ns     3.813 ns     not read     3.780 ns     5.1 ns
partition skew, worst bank     0.282 ns     0.280 ns     not read     0.289 ns     0.5 ns
partition insertion, worst     1.607 ns     1.578 ns     not read     1.581 ns     2.7 ns
partition pins (late, slow)    2.23-2.47 ns 2.10-2.12 ns 2.42-2.44 ns 2.32-2.34 ns about 2.4
============================== ============ ============ ============ ============ ==========

Sign-off's clocks check passed on every one of these layouts (18 of 18 items).

What failed or went unchecked
-----------------------------

The partition figures of the first three columns came from the partition's
sign-off netlist and extraction of an earlier layout than the views that the
top was built with, and the final column's match. The allowance of 0.1 ns is a
figure read off these runs, not derived, and a partition with other branch
loads may need it set again. The partition's skew goal of 0.35 ns is met by
its own tree, and the top adds nothing inside a partition.
