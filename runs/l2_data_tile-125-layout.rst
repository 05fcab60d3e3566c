Layouts of the 125 MHz grade
============================

Both levels were laid out from synthesis with ``pll_clk`` at 8.0 ns, on the
floorplan of 1.2 with the partition fixed at 260 rows (``make g125_source``,
then ``make -C build/g125/src DESIGN=l2_bank all`` and ``DESIGN=l2_data_tile
all``). Three runs decided the flow of the grade.

First partition run
-------------------

Placement met 8.0 ns (+0.102 ns with ideal clocks) and global route kept
+0.104 ns, but the final extraction read -0.968 ns on two endpoints, from
``req_write`` to ``p_inject`` and ``inject_armed``. The input's hold padding
(a ``dlygate4sd3_1`` in place of the port buffer) drives 900 um to the inject
logic, and the NAND after it drives 400 um that the global-route estimate put
at 0.010 pF and the extraction at 0.054 pF::

    input332/X (sg13g2_dlygate4sd3_1)   0.136 pF  1.213 ns
    _15424_/Y  (sg13g2_nand2_1)         0.054 pF  0.856 ns   (0.346 ns at global route)
    slack                                         -0.968 ns  (+0.208 ns at global route)

The fix is a setup and hold repair on the routed layout's own extraction,
ahead of fill, with only the nets of new, resized or moved cells routed again
(``grade125/post_route.tcl``, margins in ``grade125/settings.tcl``). It added
161 cells and rerouted 390 nets, and the partition closed at +0.122 ns.

First tile run
--------------

The top closed every mode but full at slow, at -0.154 ns on 20 bank outputs
(``bank0_rsp_valid`` the worst). The partition gave those outputs +0.86 ns in
its own run. Its budget counted from its registers' mean clock arrival
(1.3 ns), while the controller samples them on ``l2_clk``, which arrives with
the partition's clock pin, so the partition took its own insertion twice::

    u_bank0/clk            2.319
    u_bank0/rsp_valid      6.984   (clock pin to output 4.665 ns)
    bank0_rsp_valid        7.128
    required               6.975   (8.0 + 2.156 - 0.240 + 0.259 - 3.2)
    slack                 -0.154

The same counting held the outputs' hold to 0.6 ns after the mean arrival,
so each output carried three or four delay cells. The grade's constraints
count the partition's bank ports from its clock pin at both ends (with
``against = "pin"`` in its sign-off configuration), with the same 3.5 ns
budget. The partition then closed at +0.118 ns with 353 repair cells, and the
top at +0.694 ns in full mode.

Sign-off
--------

Whole runs on the working build, both SIGNOFF PASS. The release run of 2.0
(*Release 2.0: the clean-checkout sign-off run*) built the same layouts byte
for byte and gave the same figures:

========================== ========================== =========================
figure                     ``l2_bank_125``            ``l2_data_tile_125``
========================== ========================== =========================
setup, full / safe / shift +0.101 / +6.04 / +13.44 ns +0.693 / +2.33 / +1.62 ns
hold, worst                +0.137 ns (fast)           +0.069 ns (shift, fast)
utilization                52.8%                      44.4% (core)
static IR drop             0.046%                     1.48%
power                      30.6 mW                    129.6 mW
checks passed              31                         32
========================== ========================== =========================

The flat tile (``make g125_tile_checks``) reads +0.100 / +1.393 / +1.104 ns
of setup at slow and +0.070 ns of hold at fast. Before and after, at slow in
full mode:

======================== ============= ============
level                    first run     signed off
======================== ============= ============
partition (flow)         -0.968 ns     +0.118 ns
tile (flow)              -0.154 ns     +0.694 ns
======================== ============= ============

Not done: no RTL change was needed, and no second attempt at either level.
The partition's router leaves one Metal1 loop on ``net1003``, which its
checker lists and sign-off's routing check passes.
