l2_data_tile: PLL leg allow pin asserted
========================================

The ``pll_clk`` leg gate of the rate mux has a third input, the allow pin,
which the stop detector drives from the ``ref_clk`` side
(``pll_running``, the inverse of ``high_seen[3] | low_seen[3]``). Its clock
gating check cannot be timed within one clock, so every mode holds it by a
case value. The rules then ask for a testbench assertion in its place.

The assertion
-------------

The tile bench checks, in every run that defines ``RATE_MUX_PROBES``, that

- the allow pin rises only while the leg's enable (``pll_enable``) is low, and
- it falls only after ``pll_clk`` has held one level for 4 ``ref_clk`` rising
  edges, counted from the bench's own record of the last ``pll_clk`` edge.

The detector's registers have no reset. Each check is therefore armed for a
register once a ``pll_clk`` level has cleared it (its first all-zero value),
and a rise is checked once both registers were cleared, since a stale
register can shift its last one out. The stale power-up states of the
restart runs come before that. The one other stated exception is the listed
race of the plan's *Stop detector window*, which zero-delay simulation cannot
show: with the restart edge in the same time step as the 4th ``ref_clk``
edge the pin does not move, in all three process orders tried.

The probes reach inside the rate mux, so they run on the RTL only:
``make rate_restart`` (stale starts with ``pll_clk`` held low and high,
random starts for seeds 1 to 3, and now the ``rate_switch`` and ``safe``
runs), ``rate_restart_case`` and ``allow_assertion_case``. Sign-off's bench
does not define them, since its ``bench/inside`` check forbids a bench that
reaches inside the design, and the netlist runs have no such names.

Results
-------

``make rate_restart rate_restart_case allow_assertion_case`` on the RTL of
release 1.0.1::

    rate_restart: 0 of 7 runs failed

======================== ================== ================== ======================
run                      rises checked      falls checked      before arming
======================== ================== ================== ======================
stale, held low          217                217                1 rise
stale, held high         217                217                1 rise
random start, seed 1     217                217                2 rises, 1 fall
random start, seed 2     217                217                2 rises, 1 fall
random start, seed 3     216                216                2 rises, 1 fall
``rate_switch``          9                  9                  1 rise
``safe``                 218                218                1 rise
======================== ================== ================== ======================

A run that sees ``pll_clk`` stop but checks no rise or no fall fails, and so
does a run whose summary line is missing.

Cases
-----

- ``allow_assertion_case`` takes the stop flag from the detector's third
  stage (``tests/cases/rate_restart/stop_detector_three_stages.sed``). The
  restart run fails, and its first error is the allow pin's own::

      8765.520 ns ERROR [pll_restart] allow pin fell after 3 ref_clk rises at one pll_clk level,
      the last edge at 8725.220 ns

- ``rate_restart_case`` (the enable that the detector cannot clear) must now
  also show ``allow pin rose with the PLL leg enable at 1``, and does.
- Without the arming (a copy of the bench, run once and not kept), the
  stale runs and seeds 1 to 3 still passed, and only the four-state
  ``rate_switch`` run fired, at 10.996 ns. Over random seeds 1 to 24 the
  unarmed check fired in 18, 17 times on a fall after 1 to 3 ``ref_clk``
  rises from a stale register and once on a rise at 0 ns. With the arming
  none of the 24 fires. This is design review case R17.

What was not run
----------------

The assertion is not part of sign-off's bench runs, gate-level runs or
mutants. It checks the fall as a lower bound only: a detector that is too
long shows through the bench's forced-switch checks instead.
