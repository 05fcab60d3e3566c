l2_data_tile: pll_clk stopped inside a switch (fixed in release 1.2)
====================================================================

A sweep of random power-up states of the tile found a failure that the
restart runs of ``make rate_restart`` do not reach. Of 60 random starts of
``+test=pll_restart`` (seeds 1 to 60, the simulator's random two-state start,
as ``make rate_restart`` runs seeds 1 to 3), seed 9 failed at the first PLL
start::

    8656.217 ns ERROR [pll_restart] l2_clk moved to pll_clk 19.696 ns after the last rise from the other clock
    8756.520 ns ERROR [pll_restart] PLL started with RATE 1: l2_clk changed leg 3 times, expected 1

With the bench of the commit before the allow-pin probes, seeds 9, 11, 12 and
39 failed the same way; the probes' added processes change the bench's own
random draws.

Cause
-----

The ``pll_clk`` leg's release flag ``pll_free`` is set at a ``pll_clk`` edge
from the leg's synchronized copy of "the ``ref_clk`` leg is off"
(``u_ref_off_pll_sync``). A stop clears ``pll_free`` and ``pll_enable``, but
not that synchronizer. When ``pll_clk`` stops high in the one period after
the ``ref_clk`` leg's enable falls, the synchronizer holds first 1 and q 0,
which reads as "the ``ref_clk`` leg was on and has just gone off". Meanwhile
the stop forces the ``ref_clk`` leg on again. At the restart the first rise
sets ``pll_free`` from the stale q, the next fall sets ``pll_enable``, and a
whole ``pll_clk`` high phase passes beside the open ``ref_clk`` leg. The
interface document requires the ``pll_clk`` leg to open only through the
normal switch from any state, a switch included, and no ``l2_clk`` phase
under 3.9 ns.

The state needs no random start. From a clean start on ``ref_clk``, a switch
to ``pll_clk`` whose clock stops high at the first rise after ``ref_enable``
falls and restarts about 300 ns later leaks a pulse at every restart phase
tried.

The directed test
-----------------

``+test=switch_stop`` (``make rate_switch_stop``) drives the tile through its
ports only. It aligns each ``RATE`` write with ``pll_clk``, stops ``pll_clk``
after each of the edges of a switch (both directions, the switch's own edges
and four more), holds the stop for 300 ns or for less than the detector's
length, and restarts at ten phases of ``ref_clk``. On the released RTL::

    switch stops: 92 stops, 1840 restarts, 27 errors
    rate_switch_stop: FAIL

============================================= =================== ===================
figure                                        released RTL        candidate fix
============================================= =================== ===================
restarts that fail                            10 of 1,840         0 of 1,840
shortest ``l2_clk`` phase                     0.206 ns            4.348 ns
pulse with the ``ref_clk`` leg open           10 restarts         none
============================================= =================== ===================

All ten failures are the switch to ``pll_clk`` stopped high at edge 37, the
first rise after ``ref_enable`` fell, with the long hold. Seeds 2 to 4 give
the same at their first rise after the fall. Without the rate-mux probes the
test sees 5 of the 10, since the other pulses merge into a ``ref_clk`` high
phase. The candidate fix, tried on a copy of the RTL only, clears
``u_ref_off_pll_sync`` to 1 with the stop flag, as ``pll_free`` is cleared.
With it the sweep, seeds 1 to 60 of the random starts, both stale starts and
the rate switch and safe runs all pass.

Status
------

The RTL of release 1.0.1 stays frozen, so the defect is open in 1.0.1 and
1.1, where ``make rate_switch_stop`` stays a listed miss of ``make
signoff_1_0_1`` and ``make signoff_1_1``. Release 1.2 fixes it by a second ECO
of the top with the candidate fix above (run record *ECO of release 1.2*),
and ``make signoff`` runs the test on the 1.2 sources as one of its steps.

A second stale state
--------------------

The plan's account of a stop inside a switch (*A stop inside a switch*),
worked out flop by flop, found a second stale state that the test above does
not reach. In the switch to ``pll_clk`` the ``pll_clk`` leg may hold "the
``ref_clk`` leg is on" while that leg closes during the stop. A ``pll_clk``
that restarts before the stop flag has forced the ``ref_clk`` leg on again
then opens the ``pll_clk`` leg beside it. Both holds of the test restart too
late for that. For release 1.2 the test gains a third hold, which restarts
``pll_clk`` from the ``ref_clk`` rise that raises the flag
(``eco/1.2/bench_rate_mux.patch``):

============================================= =================== ===================
``make eco2_rate_switch_stop`` and its case   1.1 RTL             1.2 RTL
============================================= =================== ===================
stops and restarts                            92 and 2,760        92 and 2,760
restarts that fail                            89                  0
shortest ``l2_clk`` phase                     0.206 ns            4.348 ns
failing edges of the switch to ``pll_clk``    20 to 37            none
============================================= =================== ===================

Without the rate-mux probes, as at the ports of the top's netlist, the test
sees 8 of the 89 leaks (``make eco2_switch_stop_netlist_case``). The fix
closes the second state too, since the flag now sets the synchronizer to
"off" and ``pll_free`` needs a fresh "on" after the restart.

What was not run
----------------

Each stop edge is tried at one phase of the switch against ``pll_clk``. A stop
low right after the leaking edge passes in the simulation, which has no
delays. On the 1.1 layout the timer puts the flag's release at ``pll_free``
1.3 ns (slow) and 0.5 ns (fast) past the flop's removal limit, so the flop
stays cleared at that edge, by a margin that no constraint holds. In 1.2 the
race has no effect (the plan, *A stop inside a switch*). The layout was not
simulated with delays.
