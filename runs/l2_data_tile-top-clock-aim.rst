l2_data_tile: top clock tree aimed at the partitions' sinks
===========================================================

The tile skew of release 1.0 was 0.683 ns against the limit of 0.7 ns
(``make clock_skew``, flat, slow with OCV, ``pll_clk`` leg). Over the earlier
clock-trunk runs it had read 0.53 to 0.72 ns, and no record said what moved
it. In the release run the top's earliest sinks arrived at 3.257 ns, the
partitions' earliest at 3.400 to 3.491 ns and their latest at 4.036 ns, so the
top's own leaf trees set the early end of the spread.

Cause
-----

Two things in the top's clock-tree script left the figure to chance.

- The tree builder balances the top's registers against the first trunk
  buffer, which it takes as a sink with the trunk and one insertion from the
  partition's timing view behind it. The script then kept the offset that the
  builder chose between the top's registers and the partition pins, and
  delayed only the trunk root to hold it. Nothing aimed the top's registers
  at the partitions' own sinks, and nothing could delay the top's side when
  its registers came out early.
- The branch buffers stood at the notch corner, so the wires to banks 0 and 3
  ran the length of a port channel behind them. The far pins saw a slew of
  0.094 ns against 0.038 ns at the near pins, and in flat timing the far
  partitions' own trees were 0.09 ns slower (insertion 1.583 ns against
  1.496 ns), which widened the partitions' window by as much.

Fix
---

- Each branch buffer now stands at its partition pin, and the long wires run
  ahead of it from the corner buffer. All four pins see about 0.04 ns.
- The script reads the partition view's least and greatest clock tree path
  at the pin slew (1.212 and 1.338 ns at slow) and aims the mean arrival of
  the top's registers at the middle of that window, scaled by the late derate
  of the constraints (aim 1.339 ns late behind the pins). The root delay goes
  to whichever side is early: delay cells at the trunk root when the top's
  registers are late, and ahead of the top's leaf trees when they are early.
- Global routes read the gap between the top's registers and the pins longer
  than flat timing of the routed tile does. The allowance for that
  (``tree_gap_allowance``, 0.16 ns) was measured on the second run below, as
  the global-route gap (1.201 ns) less the flat gap of the routed layout
  (about 1.04 ns).

Runs
----

All three runs start from the partition layout of release 1.0, which stands
unchanged, and from the constraints that time the rate mux leg gates. Figures
are from ``make clock_skew`` on sign-off's netlists and extractions
(``signoff run --only slack``), slow corner with OCV.

================================================= ============== ============== ============== ==============
figure                                            release 1.0    old script     pins only      aimed
================================================= ============== ============== ============== ==============
tile skew, ``pll_clk`` leg, ns                    0.683          -              0.800 (FAIL)   0.471
tile skew, ``ref_clk`` leg, ns                    -              0.533          0.796 (FAIL)   0.466
top's registers, early to late, ns                3.257 to -     3.196 to 3.622 3.181 to 3.708 3.196 to 3.719
partitions' sinks, early to late, ns              3.400 to 4.036 3.201 to 3.791 3.480 to 4.117 3.181 to 3.784
partition insertion in the tile, far / near, ns   1.583 / 1.496  1.583 / 1.496  1.498 / 1.497  1.498 / 1.497
partition skew in the tile, far / near, ns        0.289 / 0.280  0.289 / 0.280  0.281 / 0.281  0.281 / 0.281
partition pins and ``l2_clk`` within, ns          0.023          0.023          0.047          0.047
shared path to the clock controller, ns           -              0.062          0.136          0.132
================================================= ============== ============== ============== ==============

The groups of the run "old script" were read on the ``ref_clk`` leg only,
the others on the ``pll_clk`` leg. The run "pins only" moved the branch buffers and aimed at the view's window
without the derate and with the old allowance. The top's registers came out
0.35 ns ahead of the partitions' middle, and the skew failed. The run
"aimed" is the tile layout of release 1.0.1. Its groups, from the check's own
line::

    pass  tile skew: 0.471 ns over 13191 sinks, limit 0.7 (early to late arrivals: top 3.196 to 3.719,
          u_bank0 3.223 to 3.784, u_bank1 3.182 to 3.738, u_bank2 3.181 to 3.737, u_bank3 3.216 to 3.776;
          0.132 ns shared)

and from the clock-tree stage::

    partition sink window: 1.212 to 1.338 ns behind its pin at a slew of 0.045 ns, aim 1.339 ns late
    root delay on the trunk: cells {sg13g2_buf_16}, top's registers 1.549 ns behind the pins
    (aim 1.339 and 0.160 allowance), was +0.150 ns off

The top's registers now lie inside the partitions' window at both ends, and
what is left of the skew is the partitions' own window (0.60 ns less 0.13 ns
shared). The margin to the limit is 0.229 ns. With the rest of the layout
unchanged, the flat setup in ``full`` at slow rose from +0.169 to +0.217 ns,
and sign-off's tile setup from +0.260 to +0.313 ns.

Limits of the fix
-----------------

The aim rests on the partition view, whose greatest clock tree path at slow
is about 0.09 ns below what flat timing reads inside the partition, so the
top's registers sit a little early of the true middle. The allowance is a
measured figure of this floorplan and trunk, and a change to either needs it
measured again. The skew check itself is unchanged.
