l2_bank: fail-log depth 6 and the slow corner's wire capacitance
================================================================

The RTL of ``l2_bank`` moved to ``FAIL_LOG_DEPTH`` 6. The flow rebuilt it from
synthesis, and the floorplan took the new height from the netlist: 10,809
cells (3,147 flops) against 9,576 (2,545 flops) at depth 4, so 246 rows and a
die of 2,010 x 937.44 um in place of 234 rows and 892.08 um.

Cause
-----

On that layout the flow's own extraction read +0.575 ns of setup at slow, and
sign-off (``--only``, run ``l2_bank.route5``) read +0.045 ns, on a readout path
that the deeper fail log makes longer::

    Startpoint: u_readout.address[2]$_DFF_PP0_
    Endpoint: u_readout.cfg_rdata[2]$_DFF_PP0_
       1   78.0445    1.4255    1.4546    7.2818 v _13191_/Y (sg13g2_nand4_1)
       1   45.6388    1.2897    1.4337    8.7155 ^ _13216_/Y (sg13g2_nor4_1)
                                          0.0454   slack (MET)

Sign-off extracts the slow corner with the nominal rules' capacitance times
1.12 and the fast corner with 0.88. The flow estimated and repaired every
corner with the platform's nominal wire values, so weak gates on long readout
wires looked faster to repair than to sign-off.

Fix
---

The flow now sets the platform's wire values for each corner of a session,
with the capacitance scaled by 1.12 at slow and 0.88 at fast
(``set_wire_values`` in the shared flow library), and placement repairs at the
slow corner too. With the resulting repairs the global route overflowed again
on one or two gcell edges, so the placement density came down from 0.60 to
0.55 and the Metal2 and Metal3 adjustments to 0.30 (see *l2_bank: global-route
layer adjustments*).

Results
-------

Figures are sign-off's (``--only slack,electrical,clocks,placement,routing``),
all at depth 6.

=================================== ============== ============== ==============
figure                              route5         route6         route7
=================================== ============== ============== ==============
wire values                         nominal        scaled         scaled
density, Metal2/Metal3 adjustment   0.60, 0.35     0.60, 0.35     0.55, 0.30
setup, ``full``, slow               +0.045 ns      +0.558 ns      +0.619 ns
hold, worst (``full``, fast)        +0.092 ns      +0.068 ns      +0.092 ns
global-route overflow, final        0              2 edges        0
router violations                   0              0              0
placed cells                        16,802         not read       16,930
cell area                           343,907 um2    346,150 um2    345,148 um2
utilisation                         55.1%          not read       55.1%
=================================== ============== ============== ==============

The flow's own extraction of route7 reads +0.685 ns of setup and +0.098 ns of
hold, so it now agrees with sign-off within 0.07 ns on setup. The clock check
on route7 (``make check_clock``) gives 1.565 ns of insertion and 0.215 ns of
skew with OCV. The tile's floorplan must take the taller partition, whose
views in ``build/l2_bank/views/`` were rewritten with it.

Not checked in these runs: the typical corner's wire values, which the flow
keeps nominal and sign-off reads as nominal too, and the other sign-off
checks, which the whole run covers.
