Stop latch of the derivative
============================

The derivative takes 2.1.1's latch on the rate mux's low stop term and gives
it a designed lead over the ``pll_clk`` leg gate. A kept ``sg13g2_buf_1``
(``u_rate_mux.u_pll_leg_delay``) stands ahead of the whole leg (the gate,
``pll_enable``, ``pll_free`` and their synchronizers) and of the clock
controller's capture pulses. Only the stop detector and the latch stay on the
``pll_clk`` port net. The figures come from the final top that commit
``a9b4f6e`` builds, on sign-off's extraction at slow and fast: the static
window from ``make d30_tile_stop_latch_check D30_TOP_STAGE=final`` and the
timing simulation from ``make d30_runt_sim``, whose summary is
``build/d30/runt_sim/summary.txt``.

How the lead is built
---------------------

The latch's clock is the port net itself, and the gate's comes through the
delay cell and the leg's own tree behind it (its root buffer and two
inverters). The tree builder is kept off the port net, so the net's only
loads are the latch, the delay cell and one ``sg13g2_buf_4`` for the stop
detector's clears and the rate mux group's spare latch and clock gate. The
layout stage fails if the latch or the delay leaves the net. Sign-off's
``clocks`` check first failed with the spare latch on the port net too
("pll_clk drives 2 registers with no tree between"), so the spares went
behind the shared buffer, and the stop latch is again the only register on
the net, as in 2.1.1.

The latch's path to the allow pin is kept out of hold repair. With repair's
0.10 ns margin it was padded and the window grew to 0.414 ns at slow and
0.164 ns at fast. Padding it to a 0.03 ns margin cost one buffer and gave
0.287 / 0.112 ns, wider than 2.1.1's, so that was not kept either.

Window and margins
------------------

The window is the range of the restart edge Δ, after the 4th ``ref_clk``
edge of a low stop of 60 to 80 ns with the leg on, that gives a runt on
``l2_clk``. Statically it is the latch's D-to-Q plus its path to the allow
pin plus its hold, less the lead.

============================================ ==================== ==================== ==================== ====================
figure, ns                                   3.0 slow             3.0 fast             2.1.1 slow           2.1.1 fast
============================================ ==================== ==================== ==================== ====================
lead of the latch's clock over the gate's    0.363                0.143                0.157                0.064
static window of Δ                           +0.565 to +0.670     +0.236 to +0.283     +0.699 to +0.914     +0.288 to +0.375
static window, wide                          0.105                0.047                0.215                0.087
runts in the timing simulation               +0.568 to +0.644     +0.237 to +0.272     +0.700 to +0.905     +0.291 to +0.372
gating hold, allow pin                       +0.129               +0.026               +0.236               +0.066
gating hold, enable pin                      +0.391               +0.129               +0.419               +0.148
removal of ``pll_enable``'s clear, low stop  +0.633               +0.234               +0.650               +0.257
removal, high stop                           +0.996               +0.384               +1.063               +0.429
smallest recovery of the leg's clears        +3.127               +3.870               +2.534               +3.401
============================================ ==================== ==================== ==================== ====================

The window is half of 2.1.1's at both corners, every gating hold, removal and
recovery of the leg is positive at both, and every runt that the simulation
finds lies inside the static window. The simulation sweeps Δ in 10 ps steps
at 8.696 ns, counts as a runt any ``l2_clk`` phase under the half period less
0.1 ns (4.248 ns), and judges with 2.1.1's tolerance of 20 ps. Run on 2.1.1's
layout, the same sweep finds +0.700 to +0.905 ns and +0.291 to +0.372 ns,
outside the derivative's window, so its case fails as it must.

The price is margin at the allow pin. Its gating hold at fast is +0.026 ns,
the tile's worst hold, against +0.066 ns in 2.1.1, and ``pll_enable``'s
removal at fast is +0.234 ns (+0.184 ns with the uncertainty). Both fall as
the lead grows, which is why the lead was not pushed further.

Insertion and phases
--------------------

The leg's insertion from ``pll_clk`` to the gate's clock pin is 0.390 to
0.431 ns at slow and 0.155 to 0.171 ns at fast. The tile's insertion from
the ``pll_clk`` port is 4.479 ns against 5.1 ns. Steady ``l2_clk`` phases in
the simulation are 4.309 and 4.387 ns at slow. At the pin, on sign-off's
extraction (``make d30_l2_clk_phase``), the phases are 4.328 ns (high) and
4.365 ns (low) at slow with one derate on both edges, and 4.021 and
4.058 ns cross-derated, so the derivative meets 3.9 ns by either reading.
The tile then needs a ``pll_clk`` duty of 45.08 to 55.17% with one derate and
48.61 to 51.82% cross-derated. The phases are wider than the 125 MHz
grade's because the period is 8.696 ns, not 8.0 ns.

Not checked
-----------

Only the late delays of the extraction are simulated, as in 2.1.1. The
simulation's judge checks that the window record is newer than the layout,
not that it was made from the same content.
