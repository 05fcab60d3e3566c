l2_bank: setup at sign-off after routing
========================================

The first routed layout of ``l2_bank`` had positive setup slack in every
estimate of the flow up to global route, and the flow's own extraction of the
final layout read -0.008 ns at the slow corner. Sign-off's timing
(``signoff run signoff/l2_bank.toml --only slack,electrical,clocks,placement,routing``,
run ``l2_bank.route1``) failed one endpoint in ``full`` at slow::

    FAIL  slack        62 of 63 items passed, 95 s
            fail setup/full/slow_1p08V_125C: -0.095756 ns (at least 0), test_mode to stage_c_data[17]$_DFF_P_/D; 1 of 5448 endpoints miss, by 0.09576 ns in all
    PASS  electrical   28 of 28 items passed, 95 s
    PASS  clocks       15 of 15 items passed, 141 s

Cause
-----

``test_mode`` selects the test bypass mux in front of all 288 stage-C
registers, which line the pin edges of the five SRAMs across the whole
2 mm width of the partition. The input takes half the period outside
(4.348 ns), so 3.6 ns were left for a net of 288 loads, and repair had built it
as a chain of 15 buffers and inverters::

    4.3480    5.8739 ^ input external delay
    0.1204    6.0069 ^ input334/X (sg13g2_buf_8)
    ...
    0.3628    9.0689 ^ rebuffer4853/X (sg13g2_buf_2)
    0.4415    9.5104 v _13730_/X (sg13g2_mux2_1)
             -0.0958   slack (VIOLATED)

``rst_n`` into the recovery checks had the same shape (0.534 ns at sign-off,
-0.008 ns in the flow). The flow repaired setup with a margin of 0.05 ns, and
these long service nets read up to 0.4 ns worse after sign-off's extraction
(slow corner with 1.12 times the nominal capacitance) than on global-route
estimates, so repair stopped short of them.

Fix
---

Timing repair now keeps 0.20 ns of setup in hand after the tree and 0.40 ns at
global route (``setup_margin_tree`` and ``setup_margin_routed`` in the flow
settings). Repair then drove the ``test_mode`` and ``rst_n`` nets with stronger
buffers (mostly ``sg13g2_buf_8`` and ``_16`` where ``_1`` and ``_2`` stood), and
in the flow's own extraction the worst ``test_mode`` path to a stage-C register
now has 1.18 ns of slack. Sign-off read 0.768 ns on the worst ``rst_n``
recovery path. The same layout also got the SRAM clock buffers of *l2_bank: clock tree
and the SRAM clock pins*. Sign-off run ``l2_bank.route3`` then passed all five
groups::

    PASS  routing      6 of 6 items passed, 85 s
    PASS  electrical   28 of 28 items passed, 98 s
    PASS  slack        63 of 63 items passed, 98 s
    PASS  clocks       15 of 15 items passed, 153 s

Results
-------

Figures are sign-off's (runs ``l2_bank.route1`` and ``l2_bank.route3``).

==================================== ============ ============
figure                               before       after
==================================== ============ ============
setup, ``full``, slow                -0.096 ns    +0.619 ns
setup, ``safe``, slow                +5.972 ns    +5.940 ns
setup, ``shift``, slow               +13.372 ns   +13.340 ns
hold, worst (``full``, fast)         +0.055 ns    +0.024 ns
cell area                            289,596 um2  292,296 um2
utilisation                          54.8%        55.0%
router violations                    0            0
==================================== ============ ============

Hold at the fast corner is thin after the fix. Its worst path ends at
``A_DIN[55]`` of ``g_data_sram[0]``, which the flow repaired with 0.10 ns in
hand and sign-off's extraction at minimum RC left at 0.024 ns.

Not run in these two runs: the other sign-off checks (DRC, LVS, power, IR drop
and the logic checks), which the whole run covers.
