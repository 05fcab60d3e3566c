l2_data_tile: clocks of the 125 MHz grade
=========================================

The 125 MHz grade lays out the rate mux of release 1.2 again with ``pll_clk``
at 8.0 ns. We read the rate mux figures and the phases of ``l2_clk`` from the
grade's top (``build/g125/work/l2_data_tile/final``) with the grade's
constraints and partition views, at slow and fast. Sign-off's extraction of
the grade's top did not exist yet, so every top figure uses the flow's own
SPEF, loaded for both corners. The figures before come from release 1.2 at
8.696 ns (``build/eco2/window/after`` for the window and release, and the same
legs script on 1.2's top for the rest).

Commands::

    make g125_rate_mux_window g125_rate_mux_window_case
    make g125_l2_clk_phase g125_l2_clk_phase_case

Rate mux
--------

Late figures with the sign-off derates, slow / fast, in ns.

=============================================== ================= =================
figure                                          1.2 (8.696 ns)    2.0 (8.0 ns)
=============================================== ================= =================
``ref_clk`` to allow falling (flag set)         0.712 / 0.302     0.972 / 0.405
restart edge to allow rising (flag cleared)     1.350 / 0.578     1.608 / 0.676
restart edge to the leg gate's clock input      0.219 / 0.094     0.202 / 0.084
window of Δ with a runt on ``l2_clk``           -0.27 to +0.49 /  -0.35 to +0.77 /
                                                -0.11 to +0.21    -0.15 to +0.32
clear release, low stop, removal (worst flop)   +1.373 / +0.553   +1.195 / +0.486
clear release, low stop, recovery               +7.133 / +8.063   +6.322 / +7.076
clear release, high stop, recovery              +3.008 / +3.811   +2.658 / +3.453
``pll_clk`` leg gating hold (full)              +0.413 / +0.145   +0.522 / +0.189
``ref_clk`` leg gating hold (safe)              +0.407 / +0.140   +0.385 / +0.132
``pll_clk`` to its leg gate, early to late      0.219-0.242 /     0.202-0.223 /
                                                0.094-0.103       0.084-0.093
``ref_clk`` to its leg gate, early to late      0.166-0.184 /     0.173-0.191 /
                                                0.071-0.079       0.074-0.081
=============================================== ================= =================

The window is wider on the grade because repair buffered the stop flag's net
(``rebuffer2438`` and ``load_slew4321``), so the flag's edges reach the allow
pin 0.26 ns later at slow. The first synchronizer flop's clear now sits on the
buffered copy of the flag, which the release script now follows through one
buffer. Its flag pulse reaches the allow pin 0.065 ns ahead of
``pll_free`` and the synchronizer at slow (0.029 ns at fast), where 1.2 had
them within 0.2 ps. Every margin stays positive. The legs' insertions differ
by 0.03 ns at most.

Stop inside a switch
--------------------

The plan's arithmetic for the stop low after edge 38, with the grade's delays
at 8.0 ns (slow / fast, ns).

================================================ ================ ================
delay from the ``pll_clk`` edge at the port      1.2              2.0
================================================ ================ ================
rise to ``pll_free`` clock pin                   0.195-0.216 /    0.202-0.223 /
                                                 0.082-0.091      0.084-0.093
rise to ``low_seen[3]`` reset                    0.455 / 0.193    0.541 / 0.228
``low_seen[3]`` reset to Q, slew buffer, NOR     (plan)           0.749 / 0.316
rise to the release at ``pll_free`` (late)       1.350 / 0.578    1.290 / 0.544
removal time at ``pll_free`` (library)           -0.368 / -0.121  -0.250 / -0.087
removal margin (timer, early release)            +1.373 / +0.553  +1.195 / +0.486
recovery margin at the next rise                 +7.133 / +8.063  +6.623 / +7.438
fall to the gate's clock input                   0.213-0.236 /    0.199-0.219 /
                                                 0.090-0.100      0.083-0.092
fall to the gate's enable input                  0.680-0.752 /    0.783-0.866 /
                                                 0.286-0.316      0.327-0.361
================================================ ================ ================

The plan's sum (late release less the clock pin less the library removal)
gives 1.290 - 0.223 + 0.250 = 1.32 ns at slow and 0.544 - 0.093 + 0.087 =
0.54 ns at fast, against 1.3 and 0.5 ns in 1.1. The enable still rises after
the gate's clock has fallen, well inside the 4.0 ns low phase. As in 1.2 the
race has no effect, because the D inputs of ``pll_free`` and q equal their
reset values after a detected stop.

Phases of ``l2_clk``
--------------------

From the rise and fall arrivals from ``pll_clk`` at the port to the
``l2_clk`` pin, with a 50 % input. Each derate is applied to both edges,
because both travel the same cells.

========== ====== ================ ================ =================
release    corner derate           high (ns)        low (ns)
========== ====== ================ ================ =================
1.2        slow   late / early     4.357 / 4.372    4.339 / 4.324
1.2        fast   late / early     4.353 / 4.357    4.343 / 4.339
2.0        slow   late / early     3.998 / 3.985    4.002 / 4.015
2.0        fast   late / early     3.998 / 3.996    4.002 / 4.004
========== ====== ================ ================ =================

The rise arrives at 2.222 to 2.462 ns at slow and 0.930 to 1.034 ns at fast.
The grade needs a ``pll_clk`` duty of 48.94 to 51.27 % to keep both phases at
3.9 ns or more at both corners (1.2 allowed 44.79 to 54.88 %). In safe mode on
``ref_clk`` the phases are 9.97 to 10.03 ns.

Note that taking the early fall against the late rise, with no pessimism
removed, gives a high phase of 3.745 ns at slow (3.892 ns at fast), under the
3.9 ns of the interface. The check does not judge that bound, and no duty
cycle satisfies it. Whether the interface's figure is meant with that
pessimism has not been settled.

Not run
-------

Sign-off's extraction of the grade's top was not available, and
``make eco2_rate_mux_window`` was not run again after the change to the
release script (it only adds the buffered-flag case, which 1.2's top does not
have).
