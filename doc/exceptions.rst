L2 data-array tile: timing exceptions
=====================================

The tile is timed in three modes, ``full``, ``safe`` and ``shift``, as *L2
data-array tile: plan*, section *Clocks and modes*, describes. Each mode's
constraints hold two kinds of exception. Case values select the mode: they
hold the test controls and the legs of the rate mux. Path exceptions cover the
crossings and the asynchronous inputs, each as an 8 ns bound
(``set_max_delay -ignore_clock_latency``) with a hold false path on the same
points. The partition's constraints hold case values only, on ``test_mode``
and ``scan_en``. No constraint file of either level uses a multicycle path,
clock groups or a disabled arc.

This document lists what every exception covers on the final layouts, and
shows where an exception hides a path that is launched and captured by one
clock. Such a path may only be hidden where a proof or a testbench assertion is
named beside the exception.

How the endpoints are counted
-----------------------------

``make exception_endpoints`` times both levels in every mode and reads every
exception line of the constraints as the timer reads it. The tile is read from
its final database with its extraction and with the partition as its slow
timing view. The partition is read from its own final database and
extraction. Only the slow corner is read, because the paths an exception
selects do not depend on the corner.

For each line the endpoints are collected by launch clock and capture clock,
on the setup side and on the hold side:

- A bound is read as it stands. The paths it selects are its own, and some of
  them (those from the reset ports, for example) are timed only because of it.
- A false or multicycle path is lifted first. The paths its points select are
  then read with their own clocks, and the exception is put back.
- A case value is lifted in the same way. It reaches the endpoints and clock
  pins in the fanout of its pins, it hides the endpoints that gain a launch and
  capture clock pair once it is lifted, and it moves those whose worst slack
  changes by more than 1 ps.

Two clocks count as one clock when they come from the same source through
generated clocks, so ``shift_clk`` and ``shift_clk_core`` are one clock, and so
are ``pll_clk``, ``pll_clk_core`` and ``pll_clk_l2``.

The target fails on a line that it cannot parse, on a line that matches no
endpoint in a mode that reads it, and on a false, multicycle or bounded path
that hides a setup or hold check within one clock with no proof or assertion
named beside it. The name is written in the comment right above the exception,
as ``proof: PATH [NAME]`` or ``assertion: PATH NAME``, where ``PATH`` is a file
of the project and ``NAME`` occurs in it. For example::

    # Same reason as above. assertion: tb/tb_l2_data_tile.sv pll_restart
    set_false_path -hold -from $stop_flag -to [get_clocks pll_clk]

Where the points of two path exceptions of the same kind select one path, the
timer applies the more specific one: named pins or cells before clocks, at the
start before the end. The target lists such an endpoint only under the line
that governs it, and its report names the endpoints that a line leaves to a
more specific one. A line that matches nothing passes only where the layout
ties every pin it ends at to a constant. ``make eco2_exception_endpoints``
shows that rule on a case file of two bounds that match nothing: the one to a
tied clear passes and the one to a free D pin fails.

Case values are not held to that rule, because a path that a case value hides
in one mode is timed in another. After the runs, the target lists every
endpoint that a case value hides within one clock and that no mode times.

``make exception_endpoints_case`` reads a false path between the core's state
and status registers, with a reason and no proof, after the tile's
``full`` constraints (``tests/cases/exception_endpoints/``). The check fails
on that line, as it must, with 3 endpoints hidden within ``pll_clk_core`` on
each side.

Results
-------

The counts below and the tables at the end come from one run of
``make eco2_exception_endpoints`` on the layouts of release 1.2, with its
constraints: the top after its second ECO (``build/eco2``) and the partition
of release 1.1. The partition has no path
exception, so all of its exceptions are case values.

=========== ======== ================= ======================== =======================
level       mode     timed endpoints   under a path exception   summed over the lines
=========== ======== ================= ======================== =======================
tile        full     5154              996                      3422
tile        safe     5135              262                      524
tile        shift    5074              733                      1466
partition   full     7177              0                        0
partition   safe     7177              0                        0
partition   shift    7177              0                        0
=========== ======== ================= ======================== =======================

Over the three modes the tile has 15,363 timed endpoints, of which 1,991 lie
under a path exception. The sum over the lines counts an endpoint once for
every line that covers it, so the bound and the hold false path on the same
points count it twice, and it comes to 5,412. On the layouts of release 1.0.1
the same target counted 15,357, 1,985 and 5,400, and sign-off's run on those
layouts recorded 5,398 excepted endpoints of 15,356. The differences of one
and two endpoints were not traced. Release 1.2 adds the two clear pins of the
synchronizer below, on lines of their own in every mode.

No path exception hides a path within one clock in any mode. Every crossing
line runs between ``ring_clk``, the core clock, ``pll_clk`` and ``ref_clk``,
or starts or ends at a port with no clock.

Shift mode
----------

In ``shift`` the ring side runs on ``shift_clk`` through its test clock mux,
and the core runs on ``shift_clk_core``, which is the same clock. The bounds
and hold false paths of the FIFO pointers, the FIFO entries and the core's
ready flag therefore stand in ``full`` and ``safe`` only, and ``shift`` times
those 100 endpoints as ordinary paths of ``shift_clk``. An earlier version of
the constraints applied them in ``shift`` too, where they hid setup and hold
checks within one clock with no proof, and this check failed on all eight
lines.

Case values
-----------

In ``shift``, ``test_mode`` at 1 hides the mission paths, which ``full`` and
``safe`` time. Lifted, it adds a clock pair at 1,534 endpoints. In ``safe``,
``test_mode`` at 0 hides the test-mode paths at 707 endpoints, which ``full``
and ``shift`` time.

The values on ``scan_en`` at both levels in every mode, and on ``shift_clk`` in
``full``, change no timed path and no slack. ``scan_en`` has no input delay,
so the scan enable pins are never the end of a timed path, and the D and scan
input checks of the kit's scan flops do not depend on the enable. These lines
state the mode and guard against a later change of the clock controller. In
the partition, ``test_mode`` moves the slack at 478 endpoints (the stage-C
bypass) and hides no clock pair.

Each mode runs the rate mux on one leg, and the idle leg's enable pin holds
the case value that picks it: ``u_rate_mux.u_ref_gate.u_cell/B`` at 0 in
``full`` and ``shift``, and ``u_rate_mux.u_pll_gate.u_cell/B`` at 0 in
``safe``. The running leg's enable pin has no case value, so the clock gating
check of the ``pll_clk`` leg is timed in ``full`` and that of the ``ref_clk``
leg in ``safe``. Each enable changes on its own leg's falling edge, and the
check holds it against the leg's next rising edge (setup) and the falling
edge it changed on (hold). Sign-off's report on the layouts of release 1.0.1:

========================= ====== ============ ============ =======================================
check                     mode   slow ns      fast ns      pin
========================= ====== ============ ============ =======================================
gating setup              full   +3.574       +3.875       ``u_rate_mux.u_pll_gate.u_cell/B``
gating hold               full   +0.416       +0.143       ``u_rate_mux.u_pll_gate.u_cell/B``
gating setup              safe   +8.920       +9.204       ``u_rate_mux.u_ref_gate.u_cell/B``
gating hold               safe   +0.376       +0.125       ``u_rate_mux.u_ref_gate.u_cell/B``
========================= ====== ============ ============ =======================================

``shift`` holds the ``pll_clk`` leg on as in ``full``, with both of its
inputs at 1, because the rate mux output is not used while the chains shift.

The ``pll_clk`` leg's allow pin (``u_rate_mux.u_pll_gate.u_cell/C``) keeps a
case value of 1 in ``full`` and ``shift``. The stop detector drives it from
the ``ref_clk`` side, so its check would run from ``ref_clk`` to ``pll_clk``
and cannot be timed within one clock. In its place the testbench asserts that
the pin rises only while the leg's enable is low and falls only after
``pll_clk`` has stood at one level for 4 ``ref_clk`` edges, in every rate
switch, restart and stop run on the RTL (run record *l2_data_tile: PLL leg
allow pin asserted*). The listed race of the plan's *Stop detector window* is
its one other stated exception. On these layouts the target lists no endpoint
that a case value hides within one clock and that no mode times.

Stop flag
---------

The rate mux's stop flag (the last stages of ``high_seen`` and ``low_seen``,
through a NOR) clears flops in the ``pll_clk`` leg. In the constraints of
releases 1.0.1 and 1.1 one pair of lines, a bound and a hold false path from
the flag ``-to [get_clocks pll_clk]``, covers it, and on their layouts it
matches exactly the ``RESET_B`` pins of ``pll_free`` and ``pll_enable`` in
every mode. Release 1.2 puts the clears of the synchronizer of "the
``ref_clk`` leg is off" on the same net, where that pair's reason does not
hold, so its constraints (``eco/1.2/constraints.patch``, applied to the copy
of the constraints in ``build/eco2/src``) name the flops of each pair:

================================================ ===============================================
line (release 1.2)                               endpoints
================================================ ===============================================
bound and hold false path ``-to $leg_clears``    ``pll_free`` and ``pll_enable``, ``RESET_B``
bound and hold false path ``-to $sync_clears``   ``u_ref_off_pll_sync.first`` and ``.q``, ``RESET_B``
================================================ ===============================================

The first pair keeps its reason: the flag falls only with a ``pll_clk`` edge,
where the flops' D equals their reset value or either value is safe. The
constraints of 1.0.1 and 1.1 keep the pair as it was. Named pins or cells
there gave a different synthesis netlist and layout of release 1.0.1, which
``make signoff_1_0_1`` and ``make signoff_1_1`` must rebuild exactly, because
synthesis also times the flag into the leg gate's allow pin
(``u_rate_mux.u_pll_gate.u_cell/C``) under the clock-wide pair. The layout's
case values hold that pin. The reference synthesis of 1.2 therefore reports
the flag's path to the allow pin at -0.88 ns, which the layout never times,
and it serves only as the golden netlist of the equivalence check.

The second pair has its own reason. The first stage's D is ``ref_enable``,
and the release follows a ``pll_clk`` edge. After a low stop the same rising
edge clocks the synchronizer, and the second stage's D then equals its clear
value, so only the first stage can take a new value, with a period to settle.
The removal and recovery of that release are taken from the layout by
``make eco2_rate_mux_window``, because the timer does not follow the
detector's clear arc. On release 1.2 at slow the smallest margins are 1.34 ns
(removal) and 2.76 ns (recovery after a high stop), with the clock
uncertainty.

The timer also lists the synchronizer's clear pins as ends of the bound with no
capture clock ("ref_clk to none"), as it does for any bound to named pins.

Other findings
--------------

- The two ``scan_out`` lines stand in ``full`` only. In ``safe``, where
  ``test_mode`` is held at 0, the compactor outputs are constant and the lines
  matched nothing. The ``scan_in`` lines still match in ``safe``, where
  ``scan_in`` reaches the partitions' chain inputs.
- The hold false paths from ``scan_in``, from the reset ports and from
  ``test_mode``, and the one to ``scan_out``, remove no hold check. These
  ports have no input or output delay, so the timer times their paths under
  the bound alone and has no hold check on them. The lines are harmless and
  keep the intent written down.
- The bound on ``scan_in`` covers 58 antenna diode pins, which the timer counts
  as endpoints with no clock. Their number follows the layout, and it moves the
  count of timed endpoints by a few from one layout to the next.

What was not run
----------------

Only the slow corner was read. The tile was read with the partition as its
timing view, not flat with the partition's netlist.

The 125 MHz grade
-----------------

The grade's constraints hold the same exceptions on the same points, with
every bound at 7.0 ns in place of 8.0 ns, and the partition's bank ports
counted from its clock pin. The bound still covers what each reason needs at
8.0 ns. The bits of one Gray pointer must reach their synchronizers' first
stages within a core period of each other, so that the reading side never
samples two changed bits, and 7.0 ns is below the 7.76 ns that the period
less its setup uncertainty leaves. A two-flop synchronizer then gives its
first stage the rest of a period to settle. The FIFO entries are read two
cycles of the reading clock after the write pointer passes its synchronizer,
and 7.0 ns is less than either clock's period. The resets, ``test_mode``, the
scan channels and ``CAPTURE`` change only with the clocks stopped or outside
the clock they reach, so the bound only keeps their trees within a period.

``make g125_exception_endpoints`` lists the endpoints under each line on the
2.0 layouts: 995, 261 and 733 of the tile's 5,153, 5,134 and 5,074 timed
endpoints in ``full``, ``safe`` and ``shift`` lie under a path exception, and
none of the partition's 7,177. No path exception hides a path within one
clock, and the check's two cases fail as they must. The tables of the release
run of 2.0 are in *L2 data-array tile: timing exceptions of the 125 MHz
grade*, as that run wrote them.

Tables
------

The tables are written by ``make eco2_exception_endpoints`` (``tables.rst`` in
its output folder, which the counts table under *Results* heads) from the
layouts of release 1.2, and are copied here as written. Each row is one exception line in one mode. The endpoints covered are
grouped by instance, with buses and numbered copies folded. For a case value
the count gives the endpoints and clock pins it reaches, those it hides and
those it moves. The clock pairs are those on the side that the exception acts
on. A false path on the hold side whose paths have no hold check shows "no
hold check on these paths".

Tile, full mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 8 16 22

   * - Line
     - Exception
     - Endpoints covered
     - Count
     - Launch to capture
     - Reason, and proof or test within one clock
   * - tile.sdc:21
     - ``set_case_analysis 0 [get_ports scan_en]``
     - ``u_registers`` 762, ``u_response_fifo`` 294, ``u_request_fifo`` 220, ``u_ring_node`` 154, ``u_march_sequencer`` 92, ``u_bank*`` 8, 8 more groups
     - 1550 reached, 0 hidden, 0 moved
     - none hidden
     - No shifting at speed. test_mode stays free, so that the capture burst and the stage-C bypass legs are timed at pll_clk beside the mission paths.
   * - tile.sdc:24
     - ``set_case_analysis 0 [get_ports shift_clk]``
     - ``u_registers`` 381, ``u_request_fifo`` 208, ``u_response_fifo`` 154, ``u_ring_node`` 154, ``u_march_sequencer`` 46, ``u_clock_registers`` 12, 7 more groups
     - 970 reached, 0 hidden, 0 moved
     - none hidden
     - The tester holds shift_clk low through an at-speed capture, so with test_mode free it clocks nothing here; shifting is timed in shift mode.
   * - tile.sdc:27
     - ``set_case_analysis 0 [get_pins $ref_leg_gate/B]``
     - ``u_registers`` 381, ``u_response_fifo`` 140, ``u_march_sequencer`` 46, ``u_request_fifo`` 12, ``u_bank*`` 4, ``u_bank_reset_sync`` 2, 2 more groups
     - 588 reached, 1 hidden, 0 moved
     - ref_clk to ref_clk
     - The rate mux runs on its pll_clk leg: the idle ref_clk leg is held off, and the running leg's enable is left free, so that its clock gating check is timed here. A mode value. Lifted, it adds max ref_clk to ref_clk (1), min ref_clk to ref_clk (1) within one clock.
   * - tile.sdc:31
     - ``set_case_analysis 1 [get_pins $pll_leg_gate/C]``
     - ``u_registers`` 381, ``u_response_fifo`` 140, ``u_march_sequencer`` 46, ``u_request_fifo`` 12, ``u_bank*`` 4, ``u_bank_reset_sync`` 2, 2 more groups
     - 588 reached, 1 hidden, 0 moved
     - ref_clk to pll_clk
     - The allow pin comes from the stop detector on the ref_clk side and cannot be timed within one clock. The testbench asserts that it rises only while the leg's enable is low and falls only after pll_clk has stood still for the detector's length.
   * - tile.sdc:120
     - ``set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*]``
     - ``partition_diode_*`` 56, ``u_bank*`` 56, ``u_registers`` 7, ``u_request_fifo`` 1, ``ANTENNA_*`` 1
     - 121
     - none to none, none to pll_clk_core, none to ring_clk
     - The scan channels carry data only while the chains shift, and the tester reads scan_out only then. scan_in reaches both the core and the ring-side chain, so its paths keep the crossing bound rather than a false path, and no hold check.
   * - tile.sdc:122
     - ``set_false_path -hold -from [get_ports scan_in*]``
     - ``partition_diode_*`` 56, ``u_bank*`` 56, ``u_registers`` 7, ``u_request_fifo`` 1, ``ANTENNA_*`` 1
     - 121
     - no hold check on these paths
     - As above.
   * - tile.sdc:127
     - ``set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out*]``
     - ``ports`` 8
     - 8
     - pll_clk_core to none, ring_clk to none
     - Same reason as above, for the compactor outputs, which are held low outside test mode. Safe mode holds test_mode low, so there they are constant and need no exception.
   * - tile.sdc:129
     - ``set_false_path -hold -to [get_ports scan_out*]``
     - ``ports`` 8
     - 8
     - no hold check on these paths
     - As above.
   * - tile.sdc:136
     - ``set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]``
     - ``u_registers`` 381, ``u_ring_node`` 154, ``u_request_fifo`` 80, ``u_march_sequencer`` 46, ``u_response_fifo`` 26, ``u_clock_registers`` 12, 6 more groups
     - 714
     - none to none, none to pll_clk_core, none to ring_clk
     - Both resets are asserted asynchronously and released through synchronizers, and in test mode they act directly only while the clocks are stopped. The bound keeps the reset trees within a core period, and a hold check has no edge to count from.
   * - tile.sdc:138
     - ``set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]``
     - ``u_registers`` 381, ``u_ring_node`` 154, ``u_request_fifo`` 80, ``u_march_sequencer`` 46, ``u_response_fifo`` 26, ``u_clock_registers`` 12, 6 more groups
     - 714
     - no hold check on these paths
     - As above.
   * - tile.sdc:144
     - ``set_max_delay 8.0 -ignore_clock_latency -from [get_ports test_mode]``
     - ``u_registers`` 381, ``u_ring_node`` 154, ``u_request_fifo`` 80, ``u_march_sequencer`` 46, ``u_response_fifo`` 26, ``u_clock_registers`` 24, 5 more groups
     - 738
     - none to none, none to pll_clk, none to pll_clk_core, none to ring_clk
     - test_mode changes only with the clocks stopped, between mission use and test, so its paths get the crossing bound and no hold check.
   * - tile.sdc:146
     - ``set_false_path -hold -from [get_ports test_mode]``
     - ``u_registers`` 381, ``u_ring_node`` 154, ``u_request_fifo`` 80, ``u_march_sequencer`` 46, ``u_response_fifo`` 26, ``u_clock_registers`` 24, 5 more groups
     - 738
     - no hold check on these paths
     - As above.
   * - tile.sdc:159
     - ``set_max_delay 8.0 -ignore_clock_latency -to $pointer_syncs``
     - ``u_response_fifo`` 6, ``u_request_fifo`` 6
     - 12
     - pll_clk_core to ring_clk, ring_clk to pll_clk_core
     - The Gray-coded pointers of both FIFOs cross between the ring side and the core through two-flop synchronizers. The bound keeps the bits of one pointer within a core period of each other, and hold has no meaning between the two clocks.
   * - tile.sdc:161
     - ``set_false_path -hold -to $pointer_syncs``
     - ``u_response_fifo`` 6, ``u_request_fifo`` 6
     - 12
     - pll_clk_core to ring_clk, ring_clk to pll_clk_core
     - As above.
   * - tile.sdc:172
     - ``set_max_delay 8.0 -ignore_clock_latency -from $request_entries -to $core_registers``
     - ``u_registers`` 45
     - 45
     - ring_clk to pll_clk_core
     - An entry is read only after its write pointer has passed the synchronizers, two cycles of the reading clock after the write, so the read paths get the same bound and no hold check. The request entries are named by the core registers that read them, so that other paths from the entries keep their own constraints.
   * - tile.sdc:174
     - ``set_false_path -hold -from $request_entries -to $core_registers``
     - ``u_registers`` 45
     - 45
     - ring_clk to pll_clk_core
     - As above.
   * - tile.sdc:177
     - ``set_max_delay 8.0 -ignore_clock_latency -from $response_entries -to $ring_side_clock``
     - ``u_ring_node`` 42
     - 42
     - pll_clk_core to ring_clk
     - Same reason as above, for the response FIFO, which the ring side reads.
   * - tile.sdc:179
     - ``set_false_path -hold -from $response_entries -to $ring_side_clock``
     - ``u_ring_node`` 42
     - 42
     - pll_clk_core to ring_clk
     - As above.
   * - tile.sdc:184
     - ``set_max_delay 8.0 -ignore_clock_latency -to $ready_sync``
     - ``u_core_ready_sync`` 1
     - 1
     - pll_clk_core to ring_clk
     - The core's ready flag reaches the ring side through a two-flop synchronizer.
   * - tile.sdc:186
     - ``set_false_path -hold -to $ready_sync``
     - ``u_core_ready_sync`` 1
     - 1
     - pll_clk_core to ring_clk
     - As above.
   * - tile.sdc:194
     - ``set_max_delay 8.0 -ignore_clock_latency -to $select_syncs``
     - ``u_rate_mux`` 4
     - 4
     - pll_clk to ref_clk, ref_clk to pll_clk, ring_clk to pll_clk, ring_clk to ref_clk
     - RATE is held on the ring side and reaches each rate mux leg through a two-flop synchronizer, as does each leg's enable for the other leg's interlock.
   * - tile.sdc:196
     - ``set_false_path -hold -to $select_syncs``
     - ``u_rate_mux`` 4
     - 4
     - pll_clk to ref_clk, ref_clk to pll_clk, ring_clk to pll_clk, ring_clk to ref_clk
     - As above.
   * - tile.sdc:204
     - ``set_max_delay 8.0 -ignore_clock_latency -through $stop_detector_resets``
     - ``u_rate_mux`` 8
     - 8
     - pll_clk to ref_clk
     - The level of pll_clk clears the detector's ref_clk shift registers asynchronously, which is the point of the detector. Paths through their reset pins get the crossing bound and no hold check, since a release meets a first stage whose D is constant, with three more stages before the flag.
   * - tile.sdc:206
     - ``set_false_path -hold -through $stop_detector_resets``
     - ``u_rate_mux`` 8
     - 8
     - pll_clk to ref_clk
     - As above.
   * - tile.sdc:213
     - ``set_max_delay 8.0 -ignore_clock_latency -from $stop_flag -to $leg_clears``
     - ``u_rate_mux`` 2
     - 2
     - ref_clk to pll_clk
     - The stop flag clears the pll_clk leg's enable and release flag asynchronously. It rises only after pll_clk has held one level for 60 ns, so no pll_clk edge is near, and it falls only with a pll_clk edge, where those flops' D equals their reset value or either value is safe.
   * - tile.sdc:215
     - ``set_false_path -hold -from $stop_flag -to $leg_clears``
     - ``u_rate_mux`` 2
     - 2
     - ref_clk to pll_clk
     - As above.
   * - tile.sdc:225
     - ``set_max_delay 8.0 -ignore_clock_latency -from $stop_flag -to $sync_clears``
     - ``u_rate_mux`` 2
     - 2
     - ref_clk to pll_clk
     - The stop flag also sets the pll_clk leg's synchronizer of the ref_clk leg's state to "off". The reason above does not hold there, because the first stage's D is ref_enable. The release follows a pll_clk edge all the same. After a low stop the same rising edge clocks the synchronizer and starts the release, and at that edge the second stage's D equals its clear value, so only the first stage can take a new value, and it has a period to settle before the second samples it. The timer does not follow the detector's clear arc, so removal and recovery at these pins are worked out from the layout by make eco2_rate_mux_window.
   * - tile.sdc:227
     - ``set_false_path -hold -from $stop_flag -to $sync_clears``
     - ``u_rate_mux`` 2
     - 2
     - ref_clk to pll_clk
     - As above.
   * - tile.sdc:233
     - ``set_max_delay 8.0 -ignore_clock_latency -from $capture_settings -to [get_clocks pll_clk]``
     - ``u_clock_control`` 14
     - 14
     - ring_clk to pll_clk
     - CAPTURE is held on the ring side and read by the burst counter on pll_clk. Writes to it are refused in test mode, so it stands still while a burst is counted.
   * - tile.sdc:235
     - ``set_false_path -hold -from $capture_settings -to [get_clocks pll_clk]``
     - ``u_clock_control`` 14
     - 14
     - ring_clk to pll_clk
     - As above.

Tile, safe mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 8 16 22

   * - Line
     - Exception
     - Endpoints covered
     - Count
     - Launch to capture
     - Reason, and proof or test within one clock
   * - tile.sdc:35
     - ``set_case_analysis 0 [get_ports test_mode]``
     - ``u_registers`` 762, ``u_ring_node`` 308, ``u_request_fifo`` 288, ``u_response_fifo`` 180, ``u_march_sequencer`` 92, ``u_clock_registers`` 36, 9 more groups
     - 1706 reached, 707 hidden, 9 moved
     - none to none, none to ref_clk_core, none to ring_clk
     - Safe mode is mission use on the board oscillator, so scan test is off.
   * - tile.sdc:37
     - ``set_case_analysis 0 [get_ports scan_en]``
     - ``u_registers`` 762, ``u_response_fifo`` 294, ``u_request_fifo`` 220, ``u_ring_node`` 154, ``u_march_sequencer`` 92, ``u_bank*`` 8, 8 more groups
     - 1550 reached, 0 hidden, 0 moved
     - none hidden
     - No shifting in mission use.
   * - tile.sdc:40
     - ``set_case_analysis 0 [get_pins $pll_leg_gate/B]``
     - ``u_registers`` 381, ``u_response_fifo`` 140, ``u_march_sequencer`` 46, ``u_request_fifo`` 12, ``u_bank*`` 4, ``u_bank_reset_sync`` 2, 2 more groups
     - 588 reached, 2 hidden, 0 moved
     - pll_clk to pll_clk, ref_clk to pll_clk
     - The rate mux runs on its ref_clk leg, as with the PLL off: the idle pll_clk leg is held off, and the running leg's enable is left free for its clock gating check. A mode value. Lifted, it adds max pll_clk to pll_clk (1), min pll_clk to pll_clk (1) within one clock.
   * - tile.sdc:120
     - ``set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*]``
     - ``partition_diode_*`` 56, ``u_bank*`` 56, ``u_registers`` 7, ``u_request_fifo`` 1, ``ANTENNA_*`` 1
     - 121
     - none to none, none to ref_clk_core, none to ring_clk
     - The scan channels carry data only while the chains shift, and the tester reads scan_out only then. scan_in reaches both the core and the ring-side chain, so its paths keep the crossing bound rather than a false path, and no hold check.
   * - tile.sdc:122
     - ``set_false_path -hold -from [get_ports scan_in*]``
     - ``partition_diode_*`` 56, ``u_bank*`` 56, ``u_registers`` 7, ``u_request_fifo`` 1, ``ANTENNA_*`` 1
     - 121
     - no hold check on these paths
     - As above.
   * - tile.sdc:136
     - ``set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]``
     - ``u_ring_core_reset_sync`` 3, ``u_ring_reset_sync`` 3, ``u_core_reset_sync`` 3, ``u_bank_reset_sync`` 2
     - 11
     - none to none, none to ref_clk_core, none to ring_clk
     - Both resets are asserted asynchronously and released through synchronizers, and in test mode they act directly only while the clocks are stopped. The bound keeps the reset trees within a core period, and a hold check has no edge to count from.
   * - tile.sdc:138
     - ``set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]``
     - ``u_ring_core_reset_sync`` 3, ``u_ring_reset_sync`` 3, ``u_core_reset_sync`` 3, ``u_bank_reset_sync`` 2
     - 11
     - no hold check on these paths
     - As above.
   * - tile.sdc:159
     - ``set_max_delay 8.0 -ignore_clock_latency -to $pointer_syncs``
     - ``u_response_fifo`` 6, ``u_request_fifo`` 6
     - 12
     - ref_clk_core to ring_clk, ring_clk to ref_clk_core
     - The Gray-coded pointers of both FIFOs cross between the ring side and the core through two-flop synchronizers. The bound keeps the bits of one pointer within a core period of each other, and hold has no meaning between the two clocks.
   * - tile.sdc:161
     - ``set_false_path -hold -to $pointer_syncs``
     - ``u_response_fifo`` 6, ``u_request_fifo`` 6
     - 12
     - ref_clk_core to ring_clk, ring_clk to ref_clk_core
     - As above.
   * - tile.sdc:172
     - ``set_max_delay 8.0 -ignore_clock_latency -from $request_entries -to $core_registers``
     - ``u_registers`` 45
     - 45
     - ring_clk to ref_clk_core
     - An entry is read only after its write pointer has passed the synchronizers, two cycles of the reading clock after the write, so the read paths get the same bound and no hold check. The request entries are named by the core registers that read them, so that other paths from the entries keep their own constraints.
   * - tile.sdc:174
     - ``set_false_path -hold -from $request_entries -to $core_registers``
     - ``u_registers`` 45
     - 45
     - ring_clk to ref_clk_core
     - As above.
   * - tile.sdc:177
     - ``set_max_delay 8.0 -ignore_clock_latency -from $response_entries -to $ring_side_clock``
     - ``u_ring_node`` 42
     - 42
     - ref_clk_core to ring_clk
     - Same reason as above, for the response FIFO, which the ring side reads.
   * - tile.sdc:179
     - ``set_false_path -hold -from $response_entries -to $ring_side_clock``
     - ``u_ring_node`` 42
     - 42
     - ref_clk_core to ring_clk
     - As above.
   * - tile.sdc:184
     - ``set_max_delay 8.0 -ignore_clock_latency -to $ready_sync``
     - ``u_core_ready_sync`` 1
     - 1
     - ref_clk_core to ring_clk
     - The core's ready flag reaches the ring side through a two-flop synchronizer.
   * - tile.sdc:186
     - ``set_false_path -hold -to $ready_sync``
     - ``u_core_ready_sync`` 1
     - 1
     - ref_clk_core to ring_clk
     - As above.
   * - tile.sdc:194
     - ``set_max_delay 8.0 -ignore_clock_latency -to $select_syncs``
     - ``u_rate_mux`` 4
     - 4
     - pll_clk to ref_clk, ref_clk to pll_clk, ring_clk to pll_clk, ring_clk to ref_clk
     - RATE is held on the ring side and reaches each rate mux leg through a two-flop synchronizer, as does each leg's enable for the other leg's interlock.
   * - tile.sdc:196
     - ``set_false_path -hold -to $select_syncs``
     - ``u_rate_mux`` 4
     - 4
     - pll_clk to ref_clk, ref_clk to pll_clk, ring_clk to pll_clk, ring_clk to ref_clk
     - As above.
   * - tile.sdc:204
     - ``set_max_delay 8.0 -ignore_clock_latency -through $stop_detector_resets``
     - ``u_rate_mux`` 8
     - 8
     - pll_clk to ref_clk
     - The level of pll_clk clears the detector's ref_clk shift registers asynchronously, which is the point of the detector. Paths through their reset pins get the crossing bound and no hold check, since a release meets a first stage whose D is constant, with three more stages before the flag.
   * - tile.sdc:206
     - ``set_false_path -hold -through $stop_detector_resets``
     - ``u_rate_mux`` 8
     - 8
     - pll_clk to ref_clk
     - As above.
   * - tile.sdc:213
     - ``set_max_delay 8.0 -ignore_clock_latency -from $stop_flag -to $leg_clears``
     - ``u_rate_mux`` 2
     - 2
     - ref_clk to pll_clk
     - The stop flag clears the pll_clk leg's enable and release flag asynchronously. It rises only after pll_clk has held one level for 60 ns, so no pll_clk edge is near, and it falls only with a pll_clk edge, where those flops' D equals their reset value or either value is safe.
   * - tile.sdc:215
     - ``set_false_path -hold -from $stop_flag -to $leg_clears``
     - ``u_rate_mux`` 2
     - 2
     - ref_clk to pll_clk
     - As above.
   * - tile.sdc:225
     - ``set_max_delay 8.0 -ignore_clock_latency -from $stop_flag -to $sync_clears``
     - ``u_rate_mux`` 2
     - 2
     - ref_clk to pll_clk
     - The stop flag also sets the pll_clk leg's synchronizer of the ref_clk leg's state to "off". The reason above does not hold there, because the first stage's D is ref_enable. The release follows a pll_clk edge all the same. After a low stop the same rising edge clocks the synchronizer and starts the release, and at that edge the second stage's D equals its clear value, so only the first stage can take a new value, and it has a period to settle before the second samples it. The timer does not follow the detector's clear arc, so removal and recovery at these pins are worked out from the layout by make eco2_rate_mux_window.
   * - tile.sdc:227
     - ``set_false_path -hold -from $stop_flag -to $sync_clears``
     - ``u_rate_mux`` 2
     - 2
     - ref_clk to pll_clk
     - As above.
   * - tile.sdc:233
     - ``set_max_delay 8.0 -ignore_clock_latency -from $capture_settings -to [get_clocks pll_clk]``
     - ``u_clock_control`` 14
     - 14
     - ring_clk to pll_clk
     - CAPTURE is held on the ring side and read by the burst counter on pll_clk. Writes to it are refused in test mode, so it stands still while a burst is counted.
   * - tile.sdc:235
     - ``set_false_path -hold -from $capture_settings -to [get_clocks pll_clk]``
     - ``u_clock_control`` 14
     - 14
     - ring_clk to pll_clk
     - As above.

Tile, shift mode
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 8 16 22

   * - Line
     - Exception
     - Endpoints covered
     - Count
     - Launch to capture
     - Reason, and proof or test within one clock
   * - tile.sdc:45
     - ``set_case_analysis 1 [get_ports test_mode]``
     - ``u_registers`` 762, ``u_ring_node`` 308, ``u_request_fifo`` 288, ``u_response_fifo`` 180, ``u_march_sequencer`` 92, ``u_clock_registers`` 36, 9 more groups
     - 1706 reached, 1534 hidden, 67 moved
     - none to ring_clk, ring_clk to pll_clk, ring_clk to ref_clk, ring_clk to ring_clk, ring_clk to shift_clk, ring_clk to shift_clk_core, shift_clk to ring_clk, shift_clk to shift_clk, shift_clk_core to ring_clk, shift_clk_core to shift_clk_core
     - Scan test with the chains shifting: the clock controller passes shift_clk to the core and the test clock mux passes it to the ring side. A mode value. Lifted, it adds max ring_clk to ring_clk (981), max shift_clk_core to shift_clk_core (455), min ring_clk to ring_clk (733), min shift_clk to shift_clk (248), min shift_clk_core to shift_clk_core (455) within one clock.
   * - tile.sdc:47
     - ``set_case_analysis 1 [get_ports scan_en]``
     - ``u_registers`` 762, ``u_response_fifo`` 294, ``u_request_fifo`` 220, ``u_ring_node`` 154, ``u_march_sequencer`` 92, ``u_bank*`` 8, 8 more groups
     - 1550 reached, 0 hidden, 0 moved
     - none hidden
     - As above.
   * - tile.sdc:50
     - ``set_case_analysis 1 [get_pins $pll_leg_gate/B]``
     - ``u_registers`` 381, ``u_response_fifo`` 140, ``u_march_sequencer`` 46, ``u_request_fifo`` 12, ``u_bank*`` 4, ``u_bank_reset_sync`` 2, 2 more groups
     - 588 reached, 1 hidden, 0 moved
     - pll_clk to pll_clk
     - The rate mux output is not used while the chains shift. Its legs are held as in full mode, so that the stop detector's flag is not timed as a gate of pll_clk. A mode value. Lifted, it adds max pll_clk to pll_clk (1), min pll_clk to pll_clk (1) within one clock.
   * - tile.sdc:52
     - ``set_case_analysis 1 [get_pins $pll_leg_gate/C]``
     - ``u_registers`` 381, ``u_response_fifo`` 140, ``u_march_sequencer`` 46, ``u_request_fifo`` 12, ``u_bank*`` 4, ``u_bank_reset_sync`` 2, 2 more groups
     - 588 reached, 1 hidden, 0 moved
     - ref_clk to pll_clk
     - As above.
   * - tile.sdc:54
     - ``set_case_analysis 0 [get_pins $ref_leg_gate/B]``
     - ``u_registers`` 381, ``u_response_fifo`` 140, ``u_march_sequencer`` 46, ``u_request_fifo`` 12, ``u_bank*`` 4, ``u_bank_reset_sync`` 2, 2 more groups
     - 588 reached, 1 hidden, 0 moved
     - ref_clk to ref_clk
     - Same reason as above, for the idle leg. A mode value. Lifted, it adds max ref_clk to ref_clk (1), min ref_clk to ref_clk (1) within one clock.
   * - tile.sdc:136
     - ``set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]``
     - ``u_registers`` 381, ``u_ring_node`` 154, ``u_request_fifo`` 80, ``u_march_sequencer`` 46, ``u_response_fifo`` 26, ``u_bank*`` 4, 6 more groups
     - 703
     - none to none, none to shift_clk, none to shift_clk_core
     - Both resets are asserted asynchronously and released through synchronizers, and in test mode they act directly only while the clocks are stopped. The bound keeps the reset trees within a core period, and a hold check has no edge to count from.
   * - tile.sdc:138
     - ``set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]``
     - ``u_registers`` 381, ``u_ring_node`` 154, ``u_request_fifo`` 80, ``u_march_sequencer`` 46, ``u_response_fifo`` 26, ``u_bank*`` 4, 6 more groups
     - 703
     - no hold check on these paths
     - As above.
   * - tile.sdc:194
     - ``set_max_delay 8.0 -ignore_clock_latency -to $select_syncs``
     - ``u_rate_mux`` 4
     - 4
     - pll_clk to ref_clk, ref_clk to pll_clk, shift_clk to pll_clk, shift_clk to ref_clk
     - RATE is held on the ring side and reaches each rate mux leg through a two-flop synchronizer, as does each leg's enable for the other leg's interlock.
   * - tile.sdc:196
     - ``set_false_path -hold -to $select_syncs``
     - ``u_rate_mux`` 4
     - 4
     - pll_clk to ref_clk, ref_clk to pll_clk, shift_clk to pll_clk, shift_clk to ref_clk
     - As above.
   * - tile.sdc:204
     - ``set_max_delay 8.0 -ignore_clock_latency -through $stop_detector_resets``
     - ``u_rate_mux`` 8
     - 8
     - pll_clk to ref_clk
     - The level of pll_clk clears the detector's ref_clk shift registers asynchronously, which is the point of the detector. Paths through their reset pins get the crossing bound and no hold check, since a release meets a first stage whose D is constant, with three more stages before the flag.
   * - tile.sdc:206
     - ``set_false_path -hold -through $stop_detector_resets``
     - ``u_rate_mux`` 8
     - 8
     - pll_clk to ref_clk
     - As above.
   * - tile.sdc:213
     - ``set_max_delay 8.0 -ignore_clock_latency -from $stop_flag -to $leg_clears``
     - ``u_rate_mux`` 2
     - 2
     - ref_clk to pll_clk
     - The stop flag clears the pll_clk leg's enable and release flag asynchronously. It rises only after pll_clk has held one level for 60 ns, so no pll_clk edge is near, and it falls only with a pll_clk edge, where those flops' D equals their reset value or either value is safe.
   * - tile.sdc:215
     - ``set_false_path -hold -from $stop_flag -to $leg_clears``
     - ``u_rate_mux`` 2
     - 2
     - ref_clk to pll_clk
     - As above.
   * - tile.sdc:225
     - ``set_max_delay 8.0 -ignore_clock_latency -from $stop_flag -to $sync_clears``
     - ``u_rate_mux`` 2
     - 2
     - ref_clk to pll_clk
     - The stop flag also sets the pll_clk leg's synchronizer of the ref_clk leg's state to "off". The reason above does not hold there, because the first stage's D is ref_enable. The release follows a pll_clk edge all the same. After a low stop the same rising edge clocks the synchronizer and starts the release, and at that edge the second stage's D equals its clear value, so only the first stage can take a new value, and it has a period to settle before the second samples it. The timer does not follow the detector's clear arc, so removal and recovery at these pins are worked out from the layout by make eco2_rate_mux_window.
   * - tile.sdc:227
     - ``set_false_path -hold -from $stop_flag -to $sync_clears``
     - ``u_rate_mux`` 2
     - 2
     - ref_clk to pll_clk
     - As above.
   * - tile.sdc:233
     - ``set_max_delay 8.0 -ignore_clock_latency -from $capture_settings -to [get_clocks pll_clk]``
     - ``u_clock_control`` 14
     - 14
     - shift_clk to pll_clk
     - CAPTURE is held on the ring side and read by the burst counter on pll_clk. Writes to it are refused in test mode, so it stands still while a burst is counted.
   * - tile.sdc:235
     - ``set_false_path -hold -from $capture_settings -to [get_clocks pll_clk]``
     - ``u_clock_control`` 14
     - 14
     - shift_clk to pll_clk
     - As above.

Partition, full mode
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 8 16 22

   * - Line
     - Exception
     - Endpoints covered
     - Count
     - Launch to capture
     - Reason, and proof or test within one clock
   * - full.sdc:12
     - ``set_case_analysis 0 [get_ports scan_en]``
     - ``u_fail_log`` 1816, ``stage_c_data[*]`` 288, ``stage_d_data[*]`` 288, ``p_data[*]`` 256, ``rsp_data[*]`` 256, ``u_misr`` 65, 47 more groups
     - 3170 reached, 0 hidden, 0 moved
     - none hidden
     - Scan shifting is off in mission use and in at-speed capture, so the scan enable is held low.

Partition, safe mode
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 8 16 22

   * - Line
     - Exception
     - Endpoints covered
     - Count
     - Launch to capture
     - Reason, and proof or test within one clock
   * - safe.sdc:12
     - ``set_case_analysis 0 [get_ports test_mode]``
     - ``stage_c_data[*]`` 288, ``u_misr`` 64, ``u_generator`` 29, ``u_readout`` 24, ``u_corrected_counter`` 16, ``u_uncorrectable_counter`` 16, 29 more groups
     - 489 reached, 0 hidden, 489 moved
     - none hidden
     - Safe mode runs from the board oscillator in mission use, so scan test is off.
   * - safe.sdc:14
     - ``set_case_analysis 0 [get_ports scan_en]``
     - ``u_fail_log`` 1816, ``stage_c_data[*]`` 288, ``stage_d_data[*]`` 288, ``p_data[*]`` 256, ``rsp_data[*]`` 256, ``u_misr`` 65, 47 more groups
     - 3170 reached, 0 hidden, 0 moved
     - none hidden
     - No shifting in mission use.

Partition, shift mode
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 8 16 22

   * - Line
     - Exception
     - Endpoints covered
     - Count
     - Launch to capture
     - Reason, and proof or test within one clock
   * - shift.sdc:12
     - ``set_case_analysis 1 [get_ports test_mode]``
     - ``stage_c_data[*]`` 288, ``u_misr`` 64, ``u_generator`` 29, ``u_readout`` 24, ``u_corrected_counter`` 16, ``u_uncorrectable_counter`` 16, 29 more groups
     - 489 reached, 0 hidden, 489 moved
     - none hidden
     - Shift mode is scan test with the chains shifting, so both controls are high.
   * - shift.sdc:14
     - ``set_case_analysis 1 [get_ports scan_en]``
     - ``u_fail_log`` 1816, ``stage_c_data[*]`` 288, ``stage_d_data[*]`` 288, ``p_data[*]`` 256, ``rsp_data[*]`` 256, ``u_misr`` 65, 47 more groups
     - 3170 reached, 0 hidden, 0 moved
     - none hidden
     - Chains shift on every shift_clk edge in this mode.
