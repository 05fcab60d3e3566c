l2_data_tile: clocks of the 125 MHz grade
=========================================

The 125 MHz grade lays out the rate mux of release 1.2 again with ``pll_clk``
at 8.0 ns. We read the rate mux figures and the phases of ``l2_clk`` from the
grade's top (``build/g125/work/l2_data_tile/final``) with the grade's
constraints and partition views, at slow and fast. The figures of 2.0 come
from the release run of 2.0 (*Release 2.0: the clean-checkout sign-off run*),
whose layouts are byte for byte those of the working build. The legs, gating
and phase figures read sign-off's extraction of the grade's top, one file a
corner. The window and release figures (``scripts/rate_mux_release.tcl``)
read the flow's own SPEF for both corners, as in 1.2. The figures before come
from release 1.2 at 8.696 ns (``build/eco2/window/after`` for the window and
release, and the same legs script on 1.2's top, with the flow's SPEF, for the
rest).

Commands::

    make g125_rate_mux_window g125_rate_mux_window_case
    make g125_l2_clk_phase g125_l2_clk_phase_case
    make g125_clock_corners g125_clock_corners_case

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
``pll_clk`` leg gating hold (full)              +0.413 / +0.145   +0.522 / +0.180
``ref_clk`` leg gating hold (safe)              +0.407 / +0.140   +0.386 / +0.127
``pll_clk`` to its leg gate, early to late      0.219-0.242 /     0.202-0.223 /
                                                0.094-0.103       0.083-0.092
``ref_clk`` to its leg gate, early to late      0.166-0.184 /     0.178-0.197 /
                                                0.071-0.079       0.074-0.081
=============================================== ================= =================

The window is wider on the grade because repair buffered the stop flag's net
(``rebuffer2438`` and ``load_slew4321``), so the flag's edges reach the allow
pin 0.26 ns later at slow. The first synchronizer flop's clear now sits on the
buffered copy of the flag, which the release script now follows through one
buffer. Its flag pulse reaches the allow pin 0.065 ns ahead of
``pll_free`` and the synchronizer at slow (0.029 ns at fast), where 1.2 had
them within 0.2 ps. Every margin stays positive. The legs' insertions differ
by 0.03 ns at most. With the flow's SPEF in the window script, the ``pll_clk``
leg's gating hold at fast reads +0.189 ns, against +0.180 ns on sign-off's
extraction.

Stop inside a switch
--------------------

The plan's arithmetic for the stop low after edge 38, with the grade's delays
at 8.0 ns (slow / fast, ns).

================================================ ================ ================
delay from the ``pll_clk`` edge at the port      1.2              2.0
================================================ ================ ================
rise to ``pll_free`` clock pin                   0.195-0.216 /    0.202-0.223 /
                                                 0.082-0.091      0.083-0.092
rise to ``low_seen[3]`` reset                    0.455 / 0.193    0.539 / 0.221
``low_seen[3]`` reset to Q, slew buffer, NOR     (plan)           0.753 / 0.310
rise to the release at ``pll_free`` (late)       1.350 / 0.578    1.292 / 0.531
removal time at ``pll_free`` (library)           -0.368 / -0.121  -0.251 / -0.086
removal margin (timer, early release)            +1.373 / +0.553  +1.197 / +0.474
recovery margin at the next rise                 +7.133 / +8.063  +6.621 / +7.451
fall to the gate's clock input                   0.213-0.236 /    0.200-0.221 /
                                                 0.090-0.100      0.082-0.091
fall to the gate's enable input                  0.680-0.752 /    0.785-0.867 /
                                                 0.286-0.316      0.318-0.352
================================================ ================ ================

The plan's sum (late release less the clock pin less the library removal)
gives 1.292 - 0.223 + 0.251 = 1.32 ns at slow and 0.531 - 0.092 + 0.086 =
0.53 ns at fast, against 1.3 and 0.5 ns in 1.1. The enable still rises after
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
2.0        slow   late / early     3.998 / 3.986    4.002 / 4.014
2.0        fast   late / early     4.002 / 4.001    3.998 / 3.999
========== ====== ================ ================ =================

The rise arrives at 2.269 to 2.518 ns at slow and 0.949 to 1.060 ns at fast.
The grade needs a ``pll_clk`` duty of 48.93 to 51.23 % to keep both phases at
3.9 ns or more at both corners (1.2 allowed 44.79 to 54.88 %). In safe mode on
``ref_clk`` the phases are 9.97 to 10.03 ns.

Note that taking the early fall against the late rise, with no pessimism
removed, gives a high phase of 3.737 ns and a low phase of 3.753 ns at slow
(3.890 and 3.887 ns at fast), under the 3.9 ns of the interface. The check
does not judge that bound, and no duty cycle satisfies it. Whether the interface's figure is meant with that
pessimism has not been settled.

Each corner alone
-----------------

With slow and fast loaded in one session, a generated clock's latency can mix
the corners. ``make g125_clock_corners`` runs the legs script in full and safe
mode and the window script in full mode with one corner a session, and
compares every figure line of that corner with the two-corner runs above: 76
lines, all equal (``build/g125/clocks/corners/compare.txt``). Its case, a fast
log with one gating hold changed, fails as it must. This was run after the
release commit on the working build, whose layouts are byte for byte the
release run's and whose extraction differs from it only in the date line.

Not run
-------

The window and release figures were not read on sign-off's extraction: the
window script reads one SPEF for both corners, the flow's own.
