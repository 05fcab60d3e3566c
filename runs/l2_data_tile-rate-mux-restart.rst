l2_data_tile: rate mux restarts, ring-reset cuts and test-mode CAPTURE
======================================================================

Three review cases after RTL freeze (see the design review, cases C1 to C3)
got directed tests, which were run on the frozen design first.

Rate mux
--------

``+test=pll_restart`` (the first part of the safe run) starts ``pll_clk`` 1 ns
after a ``ref_clk`` falling edge from power-up, then stops it high and low
while selected and restarts it at 47 phases of ``ref_clk``, inside switches,
with ``RATE`` 0, across the detector's window and after runs of a few cycles.
On the frozen rate mux the stated case passed, because the detector's allow
flag also gated the ``pll_clk`` leg, but the last two sections failed in every
start state::

    restarted within the detector's window: 44 PLL starts, 9 errors
    runs of a few cycles between stops: 48 PLL starts, 9 errors
     281325.520 ns ERROR [pll_restart] l2_clk high phase of 3.074 ns
     284345.520 ns ERROR [pll_restart] l2_clk high phase of 0.358 ns

The allow flag came from ``pll_clk`` divided by 8 and a two-flop synchronizer,
so it lagged ``pll_clk`` by up to 80 ns. It fell while a just-restarted
``pll_clk`` was high with its leg enabled, and rose while ``pll_clk`` stood
high with a stale enable. A first rebuild with a level-cleared detector that
only cleared the enable still failed in the window (low phases of 0.3 to
2.3 ns): the ``pll_clk`` leg, released as soon as ``pll_clk`` ran, saw the
``ref_clk`` leg still off and opened just before the forced ``ref_clk`` leg
came on. The final rate mux holds the ``pll_clk`` leg until it has seen the
``ref_clk`` leg on, and forces that leg on until ``pll_clk`` runs again and
the leg has been on (see the plan, *Rate mux and clock controller*).

In the simulator the forced stale start must leave the stop detector empty.
A force released while an asynchronous clear is held leaves the flop at the
forced value, which no flop does, and with the detector forced full the
stale enable survived to the first start. The sign-off gatesim starts from
all ones with ``pll_clk`` held high, where the leg gate's third input covers
this.

================================== ========================= =====================
run                                frozen rate mux           new rate mux
================================== ========================= =====================
``+test=pll_restart``, 5 starts    fail (17 to 19 errors)    pass
``make rate_restart``, 5 runs      0 of 5 pass               5 of 5 pass
``make rate_restart_case``         -                         fails, as it must
least ``l2_clk`` phase             0.304 ns                  4.348 ns
================================== ========================= =====================

The case is an enable that the detector cannot clear. It fails at the first
start with the case's own figure::

    8616.520 ns ERROR [pll_restart] l2_clk low phase of 1.000 ns

Ring reset against the FIFOs
----------------------------

``+test=ring_reset_fifo`` (the second part of the ring_reset run) pulses
``ring_rst_n`` alone at every ``ring_clk`` cycle, early and late, from a
packet's last byte to the end of its response, on both core clocks. Every
write took effect whole or not at all, and every response after a reset
answered its own request. Writes cut 2.5 to 62 ns after their last byte were
dropped, whole, because the byte passes the input register and the assembler
before the packet is staged. The interface had just been worded to promise
more, and now gives the two-period boundary, which the test holds.

CAPTURE in test mode
--------------------

``make scan_capture`` on the frozen layout's netlist, with ring resets in
test mode, failed every non-default setting with the reset default burst::

    capture  session  CAPTURE   pattern  pulses  first    window ...  result
          0        0  00000503        0   2 of 3  20 of 9-10         FAIL
          3        1  00000801        0   2 of 1  20 of 12-13        FAIL
          6        2  00002007        0   2 of 7  20 of 36-37        FAIL

Without the ring resets it passed. With the reset held off in test mode
(commit ``0c7a66f``) all 12 captures pass, 0 unknown bits in 37,616 shifted
bits, and the case without the hold fails again.

Layout
------

The tile was rebuilt on the same partition views (run 12 in the table). The
last design repair at global route now sees the ``scan_en`` tree (see
*l2_data_tile: slew on the scan_en tree*). Sign-off's ``--only slack,
electrical, crossings, sdc, constrained, exceptions`` passed with setup
+0.269 ns and hold +0.099 ns. The new crossings of the stop detector are
listed in the sign-off configuration as scheme ``other``, which sign-off
takes on its reason and does not verify.

Whole run
---------

``make signoff`` on a clean checkout of commit ``5688811`` rebuilt both levels
and ended with 12 steps passed and 0 failed::

    pass  partition sign-off (720 s)
            SIGNOFF PASS l2_bank: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    pass  tile sign-off (2491 s)
            SIGNOFF PASS l2_data_tile: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Tile sign-off gave setup +0.269 ns, hold +0.099 ns, IR drop 1.26% and 0 DRC
markers. Flat timing gave +0.171 ns setup in ``full`` at slow and +0.065 ns
hold at fast, and the tile skew was 0.550 ns. No lock folder stood beside
that checkout, so ``lock`` and ``record`` were not applicable there and
``signoff.csv`` was not rewritten.
