Reset domains and the scan enable
=================================

Three faults of the top broke the interface's rules in 1.2, 2.1.1 and the
derivative, which share the top's ring node, reset synchronizers and scan
wiring. They were found by reading the RTL against the interface and traced
in the RTL. The derivative (3.0, not yet released) takes the mend in its own
RTL and is laid out again from synthesis; 1.2's and 2.1.1's final tops take it
by one scripted ECO stage, as releases 1.3 and 2.1.2. The partitions are
unchanged in every build. Figures name the run that made them.

Faults and mend
---------------

``scan_en`` in mission use. Every clock gate of the partitions took the
partition's ``scan_en`` as its test enable, and the top wired the port to the
partitions unchanged, so with ``scan_en`` held at 1 and ``test_mode`` 0 the
MISR folded in every cycle and every filled fail-log entry loaded again. The
chains of both levels took the same net, so every scan flop shifted. One AND
gate with ``test_mode`` (``u_scan_enable_gate``) now drives every load: the
clock controller, the partitions' ``scan_en`` pins and the top's chains, which
the flow now stitches to the gate's output.

A response cut by a ring reset. The response FIFO is reset only by the core
reset and went on unloading during a ring reset into holding registers that
the ring reset held at 0. The data bytes of a cut read then completed a
response with sequence 0, which answered the next read whenever that read
also had sequence 0. The holding registers now have no reset, so they take
every byte and a cut response keeps its own sequence number.

Reset-domain crossings. The ring reset cleared the ring node's packet
registers asynchronously while the request FIFO's staging (core reset only)
sampled them, and the core reset cleared the FIFOs' ring side while the ring
node's answer logic (ring reset only) sampled it. A new structural check
(``scripts/reset_crossings.py`` on a flat netlist of generic gates from
synthesis) also found the partitions (reset at a clock edge) sampling the
top's core registers, which the core reset cleared asynchronously. Every
synchronizer of the top now asserts at a clock edge but a new one,
``u_ring_output_reset_sync``, that clears only the ring node's output
register at once. The plan's minimum reset length already counted assertion
through the synchronizers, so it stays 640 ns.

======================================================= ================ ==============
reset-domain crossing pairs, sources of                 before the mend  after
======================================================= ================ ==============
3.0 (``make d30_reset_crossings``; the case is 3.0      110 (case)       2, allowed
with the core reset asynchronous again)
2.1.2 against 2.1.1 (``make g212_reset_crossings``)     153              2, allowed
1.3 against 1.2 (``make eco3_reset_crossings``)         154              3, allowed
======================================================= ================ ==============

The allowed pairs are the rate mux's own: the stop flag into its two-flop
synchronizer, and the flag's clear of ``ref_released`` ahead of the falling
edge at which ``ref_enable`` samples it (1.2 has no stop latch, so both
detector registers feed the synchronizer there). A first version of the check
read Yosys's word-level netlist and listed 24 more pairs on 2.1.1's sources,
paths that synthesis removes because no logic joins them.

Tests
-----

The tile bench has two new runs. ``scan_en_mission`` holds ``scan_en`` at 1
from power-up, runs a w1, r1 program and reads bank 0's MISR twice 50 cycles
apart, then logs two failing rows of a w0, r0 program with another row on the
port. ``ring_reset_cut`` sends 16 rounds of 0 to 3 ``ID`` reads, a read of
``CORRECTED``, a ring reset of 640 ns four edges after its last byte and a
read of ``ELEMENT[3]``, whose answer must be exactly 28 33 01 00 00 with
nothing else on the ring for 150 cycles; the same with 2.56 us. On the
sources before the mend both fail (3.0: MISR unknown, ``LOG[0]`` and
``LOG[1]`` reading the port's row 0x0a8; rounds 5, 6, 13 and 14 answered 00 00
00 00 00). ``make d30_mend_cases`` puts each fault back into a copy of the
mended RTL and each run fails again. 1.3 and 2.1.2 run both on their RTL
(MISR 0x5500005500555500 for 512 rows) and 1.3 on its final netlist too.

3.0 laid out again
------------------

Both levels were rebuilt from synthesis. The partition's final database and
GDS are byte for byte those of ``a9b4f6e``. The top took 78 fewer cells
(4,545 synthesized), and its spare group of the scan codec moved to 15 um from
its logic once the flow kept the codec's chain-end buffers: with repair free
to remove them, the centre of the few that were left lay 868 um from the group
and the spare check failed. Figures from the working build of ``33db520``,
sign-off and ``make d30_tile_checks``, ``make d30_tile_stop_latch_check`` and
``make d30_layout_checks``:

================================================ ===================== =====================
figure                                           ``a9b4f6e``           ``33db520``
================================================ ===================== =====================
tile setup, full / safe / shift, slow            +1.491 / +2.79 /      +1.731 / +3.255 /
                                                 +2.00 ns              +2.651 ns
tile hold (stop latch's gating check, fast)      +0.026 ns             +0.025 ns
flat setup, full / safe / shift, slow            +0.274 / +1.468 /     +0.274 / +2.099 /
                                                 +1.994 ns             +2.649 ns
flat hold, slow / fast                           +0.129 / +0.026 ns    +0.133 / +0.025 ns
insertion, pll_clk / ref_clk leg                 4.479 / 4.153 ns      4.206 / 3.895 ns
tile skew (with the SRAM clock pins)             0.520 (0.793) ns      0.649 (0.771) ns
reset shares, top / partition, worst             3.584 / 1.726 ns      3.737 / 1.649 ns
stop window, slow / fast                         0.105 / 0.047 ns      0.109 / 0.047 ns
``pll_enable`` removal, fast                     +0.234 ns             +0.230 ns
``l2_clk`` phase, one derate / cross-derated     4.328 / 4.021 ns      4.328 / 4.061 ns
IR drop, power                                   0.98%, 142.6 mW       0.98%, 142.0 mW
placed cells of the top                          9,340                 9,254
================================================ ===================== =====================

The ECOs of 1.3 and 2.1.2
-------------------------

``flow/l2_data_tile/eco_reset_domains.tcl`` runs on the released final top.
Each synchronizer's first flop takes its port's net on D, and both flops'
clears move to the tie net that held D, at leaves with room. The new
synchronizer's flops go on ring-side clock leaves with room, and where every
leaf is full (1.2's top) on one new leaf inverter beside the old
synchronizer's. The holding registers' clears go to new tie cells, seven a
cell. The port ``scan_en`` moves to a net of its own into the gate, whose
output takes the old net with its tree, so that no cell of the tree is
touched. The new flops are stitched on chain 63, which grows from 370 to 372.

======================================== ======================= =======================
figure                                   2.1.2 (on 2.1.1)        1.3 (on 1.2)
======================================== ======================= =======================
cells added, pins moved, nets rerouted   11, 62, 42              13, 62, 40
router markers (as released)             2,133 (2,133)           2,133 (2,133)
sign-off of the changed top              SIGNOFF PASS            SIGNOFF PASS
setup / hold, worst mode and corner      +0.726 / +0.057 ns      +0.310 / +0.078 ns
IR drop, power                           0.63%, 129.5 mW         1.34%, 123.5 mW
flat setup full / safe / shift, slow     +0.112 / +1.281 /       +0.214 / +2.292 /
                                         +1.414 ns               +3.492 ns
flat hold, slow / fast                   +0.231 / +0.057 ns      +0.280 / +0.065 ns
insertion, pll_clk / ref_clk leg         3.917 / 3.820 ns        3.816 / 3.662 ns
======================================== ======================= =======================

Sign-off ran on the working build of ``33db520`` (2.1.2) and ``f31ee59``
(1.3), each beside a whole run of its partition (``l2_bank_125_spare``,
``l2_bank_eco``, both SIGNOFF PASS with their recorded figures); the flat
figures are ``make g212_checks`` and ``make eco3_tile_checks``. Setup and
hold of 2.1.2 equal 2.1.1's released figures, and 1.3's those of 1.2; the
stop latch's
window moved by the ECO's new extraction to +0.687 to +0.899 ns at slow
(+0.284 to +0.370 ns at fast), against 2.1.1's +0.699 to +0.914 ns.

Not run
-------

The clean-checkout release runs of 2.1.2 and 1.3 (``release-2.1.2.rst``,
``release-1.3.rst``) rebuilt each changed top byte for byte. Equivalence
checks and sign-off's ``rtl`` check hold ``scan_en`` at 0, so the gate's
effect in mission use rests on the bench runs, the netlist runs of 1.3 and the
layout check of the gate. The hand-off manifest of 1.3 does not list the top's
new chain list.
