Release 1.2: the clean-checkout sign-off run
============================================

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
``eb04143``, beside the locked limits, built the layouts of release 1.0.1,
took sign-off's extraction of each, ran 1.1's ECO of each level and signed
off the changed partition whole, took sign-off's extraction of 1.1's changed
top, ran the top's second ECO on it, signed that off as ``l2_data_tile_eco2``,
and ran every project check on the 1.2 layouts and sources. It took 4,924 s.
The step lines and the sign-off command's verdicts, as the run printed them
(the extraction steps' partial verdicts, and the FAIL lines under a passing
step, which are its cases and must fail, are left out here)::

    pass  partition layout (64 s)
    pass  partition extraction (53 s)
    pass  partition ECO (25 s)
    pass  partition ECO sign-off (623 s)
            SIGNOFF PASS l2_bank_eco: 31 passed; not applicable: rebuilt, levels, faults
    pass  tile layout (80 s)
    pass  tile extraction (56 s)
    pass  tile ECO of 1.1 (53 s)
    pass  tile ECO of 1.1 extraction (60 s)
    pass  tile ECO of 1.2 (39 s)
    pass  tile ECO of 1.2 sign-off (3471 s)
            SIGNOFF PASS l2_data_tile_eco2: 32 passed; not applicable: rebuilt, faults
    pass  partition clock tree (2 s)
    pass  partition views by mode (8 s)
    pass  tile checks (31 s)
    pass  tile check cases (20 s)
    pass  scan flush (13 s)
    pass  scan capture (95 s)
    pass  rate mux restarts (16 s)
    pass  pll_clk stopped in a switch (26 s)
    pass  random starts (37 s)
    pass  switch stops at the ports (13 s)
    pass  error row (0 s)
    pass  four-state reset (1 s)
    pass  timing exceptions (23 s)
    pass  rate mux window (3 s)
    pass  hand-off views (112 s)
    25 passed, 0 failed

``lock``, ``goals``, ``record`` and ``frozen`` were judged at both ECO'd
levels, and ``levels`` at the tile, which read the partition's ECO run in the
same build. The changed top's DEF and GDS are byte for byte those of the
working build that *ECO of release 1.2* describes, whose whole sign-off run
also passed with 32 checks.

The step *pll_clk stopped in a switch* is ``make rate_switch_stop`` on the 1.2
sources (``eco2_rate_switch_stop``, 0 of 2,760 restarts failing, shortest
``l2_clk`` phase 4.348 ns), its case on 1.1's rate mux (89 of 2,760 fail) and
the four mutants of the new clear. In releases 1.0.1 and 1.1 the same test is
a listed miss. *Random starts* is the sweep of seeds 1 to 60 (all pass) with
its case on 1.1's rate mux (seed 9 fails). *Switch stops at the ports* runs
the stops without the rate mux probes on the 1.2 RTL and on the changed top's
netlist, judged at the ports and clock pins only.

Release 1.1 from the same checkout
----------------------------------

After the run above, ``make signoff_1_1 SIGNOFF_ARGS=--release`` ran in the
same checkout and build (3,942 s). It synthesizes and signs off release 1.1
from 1.1's patches and the released constraints alone, so the patch set of
1.2 does not reach it::

    pass  partition layout (2 s)
    pass  partition extraction (38 s)
    pass  partition ECO (15 s)
    pass  partition ECO sign-off (524 s)
            SIGNOFF PASS l2_bank_eco: 31 passed; not applicable: rebuilt, levels, faults
    pass  tile layout (1 s)
    pass  tile extraction (47 s)
    pass  tile ECO (39 s)
    pass  tile ECO sign-off (2923 s)
            SIGNOFF PASS l2_data_tile_eco: 32 passed; not applicable: rebuilt, faults
    pass  partition clock tree (2 s)
    pass  tile checks (36 s)
    pass  tile check cases (23 s)
    pass  scan flush (16 s)
    pass  scan capture (131 s)
    pass  rate mux restarts (15 s)
    pass  four-state reset (0 s)
    pass  timing exceptions (20 s)
    pass  hand-off views (107 s)
    miss  pll_clk stopped in a switch (listed, log build/signoff_steps_1_1/pll_clk_stopped_in_a_switch.log)
            switch stops: 92 stops, 1840 restarts, 27 errors
            rate_switch_stop: FAIL (log build/rate_switch_stop/switch_stop.log)
    17 passed, 0 failed

The listed miss runs the released bench, without the hold that 1.2's bench
adds, on 1.1's rate mux. The layouts that the steps found built were not
rebuilt, since their inputs had not changed.

Points of the release
---------------------

=============================================== =========== ==============================================
point                                           answer      where
=============================================== =========== ==============================================
fix at the fewest cells, flop by flop account   done        plan, *A stop inside a switch*
stop low after the leaking edge, with delays    done        plan, *A stop inside a switch* (no window
                                                            left in 1.2)
clear release: removal and recovery             done        ``make eco2_rate_mux_window``, plan, *Stop
                                                            detector window*
stop-flag lines named, new pins' own lines      done        ``eco/1.2/constraints.patch``, *Exceptions*,
                                                            ``make eco2_exception_endpoints``
runt and metastable flag with the new clear     listed      plan, *Stop detector window*, README
own patch set and build tree                    done        ``eco/1.2/``, ``build/eco2``
``rate_switch_stop`` in ``make ci`` and here    done        the run above, ``make ci``
netlist run at the ports                        done        ``make eco2_switch_stop_netlist`` and case
random-start sweep and its case                 done        ``make eco2_restart_sweep`` and case
specification's rate-switch run on 1.2          done        ``make eco2_rate_restart`` (``rate_switch``)
mutants of the new clear                        done        ``make eco2_clear_cases``
ECO file of the top, equivalence                done        ``flow/l2_data_tile/eco_rate_mux.tcl``,
                                                            ``make eco2_equiv`` and case
clock tree as in 1.1, wires included            done        ``make eco2_wire_changes`` and case
new cell: why, and spares for the next change   done        *ECO of release 1.2*
``l2_data_tile_eco2`` and its ``[frozen]``      done        ``signoff/l2_data_tile_eco2.toml``
views by mode of 1.1's changed partition        done        ``make eco_view_arcs``, integration notes
tile model pessimism on 1.1 and 1.2 views       done        integration notes, *Timing models*
``ERROR_ROW`` with both errors, after scan      done        ``make eco2_error_row`` and case
review cases R18 to R22                         done        design review, *Cases of release 1.2*
=============================================== =========== ==============================================

What was not run
----------------

No simulation had delays, so the detector's race and a runt flag that splits
the clears rest on the timer's figures and an estimate (plan, *Stop detector
window*). ``+test=switch_stop`` is not in sign-off's bench, which takes at
most 12 runs, all used; the project runs it on the RTL and on the changed
top's netlist. The ERROR_ROW tests run on the partition bench only, with scan
imitated. ``make signoff_1_0_1`` was not run as a whole at this commit. Its layouts
are those that the run above rebuilt first, from the released constraints.
