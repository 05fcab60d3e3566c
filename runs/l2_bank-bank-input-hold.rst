l2_bank: earliest bank input and the port-budget audit
======================================================

The earliest bank input of ``l2_bank`` now counts from the partition clock pin
(-0.1 ns), not from the registers' mean arrival, so that the partition builds
the hold padding that the tile needs. The outline grew to 260 rows
(2,010 x 990.36 um) for the padding. The first form of that constraint set the
earliest input without a reference pin after the latest one had been set with
one, and sign-off's port-budget audit then read the latest input from the clock
source as well (run ``l2_bank.route8``)::

    FAIL  sdc          26 of 29 items passed, 198 s
            fail input_delay/full: req_data[0], req_data[100], req_data[101] and 264 more: [-1.547, 2.331] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.78)

The timer itself read both delays as written (latest 3.778 ns from the
reference pin, earliest -0.1 ns from the clock pin), so only the audit was
wrong-footed.

Fix
---

With one corner loaded, as in sign-off and in the hand-off views, the earliest
input keeps the reference pin and is moved back by the mean arrival
(``-0.1 - mean_clock_arrival``), so both delays count from the same pin. With
several corners loaded, as in the flow's repair sessions, the mean differs by
corner, and the earliest input is added beside the latest one
(``-add_delay``) from the clock pin. Run ``l2_bank.route9`` on the same layout::

    PASS  slack        63 of 63 items passed, 130 s
    PASS  clocks       15 of 15 items passed, 209 s
    PASS  sdc          29 of 29 items passed, 210 s

Results
-------

==================================== ============== ==============
figure                               route8         route9
==================================== ============== ==============
sdc                                  26 of 29       29 of 29
setup, worst                         +0.554 ns      +0.528 ns
hold, worst                          +0.065 ns      +0.065 ns
cell area                            363,250 um2    363,250 um2
die                                  1.991 mm2      1.991 mm2
==================================== ============== ==============

Setup fell by 0.026 ns because the latest bank input now counts from its
reference pin in sign-off too. The flow's repair sessions with two corners
were unchanged by the fix, so the layout is the same in both runs.

Not checked: hold at the tile's bank inputs, which the tile's flat timing
judges with the partition's new views.
