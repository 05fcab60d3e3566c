L2 data-array tile: design review
=================================

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The fixed backgrounds give at most four distinct words per lane.
       All zeros is a codeword and all ones is uncorrectable, so at most 2 of
       the 72 single-error positions of a word can be reached and most
       correction terms go untested.
     - serious
     - A ring register arms a one-shot injection that flips one or two chosen
       codeword bits (0 to 287) on the next mission write to a chosen bank.
     - ``+test=ecc``
   * - R2
     - Partition skew of 0.5 ns, a pin window of 0.2 ns and about 0.25 ns of
       derate on the 2.1 ns that two partitions do not share add to 0.95 ns
       against the tile's 0.7 ns.
     - serious
     - One trunk split at the notch corner, partition clock pins at the notch
       end of the port edge, a partition goal of 0.35 ns with OCV and a pin
       window of 0.1 ns.
     - ``make flat_timing`` and ``make clock_skew`` (every bank pair, banks 0 and 3 included)
   * - R3
     - A core reset at minimum length between the header and the data of a
       ring write loses the header. The data is then decoded as a header and
       writes a stray register, or the packet is never answered and the ring
       stalls.
     - serious
     - Framing, assembler, holding register and outstanding flag are reset by
       ``ring_rst_n`` only. During a core reset the ring side drops the rest
       of a packet, answers it ``RESET`` and finishes any response it has
       started.
     - ``+test=ring_reset_packet``, ``+test=reset_random``
   * - R4
     - In ``safe`` with the PLL off, selecting ``pll_clk`` stops the core clock
       for good, and the select itself sat in the stopped domain. Clearing a
       leg enable asynchronously cuts a 4.35 ns phase to a runt below the
       SRAM's 0.4 ns minimum pulse width.
     - serious
     - ``RATE`` is held on the ring side, a ``pll_clk`` activity detector
       forces ``ref_clk``, and each leg's enable is reset on that leg's own
       falling edge.
     - ``+test=rate_switch``, ``+test=safe``, ``+test=ring_reset``
   * - R5
     - An asynchronous partition reset drops ``req_ready`` mid-cycle, and up
       to five accepted reads in stages P to O are never answered. Responses
       carry no tag, so later responses pair with the wrong requests.
     - serious
     - A core reset lowers ``req_ready`` at an edge, drains the accepted
       requests and then resets. The minimum reset length covers the drain.
     - ``+test=core_reset``, ``+test=reset_random``
   * - R6
     - ``full`` held ``test_mode`` at 0 and ``shift`` held ``scan_en`` at 1, so
       the bypass muxes and the ``pll_clk`` burst leg were timed in no mode.
       A capture path from stage P to stage C arriving between 7.9 and 9.3 ns
       passes sign-off and fails at speed.
     - moderate
     - ``test_mode`` has no case value in ``full``. The scan ports get the
       crossing bound and no hold check there, with its reason.
     - tile sign-off, ``full`` mode, ``+test=capture``
   * - R7
     - With 0 ns minimum delays the controller's own clock latency (0.45 ns at
       fast) fails output hold at the controller. About 4 ns of path unshared
       between ``l2_clk`` and the port registers gives a 0.4 ns OCV window,
       and input hold fails by about 0.25 ns on about 1,070 inputs.
     - moderate
     - ``l2_clk`` leaves the trunk at the notch corner with the partition
       branches. The output minimum delay is negative by the controller's
       latency plus hold, and the input hold padding is budgeted in the
       partition.
     - ``make flat_timing`` (hold at slow and fast)
   * - R8
     - One data polarity per element cannot express (r0,w1) or (r1,w0), so
       four of the six elements of March C- cannot be programmed.
     - moderate
     - Each operation carries its own data bit.
     - ``+test=march``
   * - R9
     - At 2,010 x 900 um and 53%, 0.279 mm2 is left for cells. After the scan
       flops, XOR gates and muxes, each of the other 10,400 cells would get
       7 um2, which is less than a NAND2.
     - moderate
     - The partition's height comes from the synthesized area, near 950 um.
     - synthesis and layout of ``l2_bank``, ``make partition_utilization``
   * - R10
     - A 2,050 um quarter less a 2,010 um partition leaves 40 um for about
       180 service wires, their repeaters and the supply stripes.
     - moderate
     - Service strips of at least 100 um, a 16-bit readout path and a square
       near 4.3 mm.
     - ``make DESIGN=l2_data_tile strips`` (global route of the placed floorplan)
   * - R11
     - ``safe`` defined no ``pll_clk`` and ``shift`` neither ``pll_clk`` nor
       ``ref_clk``, so the flops of the rate mux and the clock controller were
       unclocked.
     - moderate
     - Every mode defines every clock that can run in it.
     - ``signoff run --early`` on both levels in CI, all modes
   * - R12
     - The ECC event counters had no source.
     - minor
     - The counters sit in each partition and are read through ``cfg_*``.
     - ``+test=registers``, ``+test=ecc``
   * - R12
     - ``scan_en`` is constant in every mode, so its tree delay is never
       timed against the start of capture.
     - minor
     - The clock controller waits a programmed number of cycles, and a script
       reports the tree delay against that wait.
     - ``+test=capture``, ``make scan_settle``
   * - R12
     - A reset synchronizer on a chain would reset the core in mid-shift.
     - minor
     - In test mode the reset ports bypass the synchronizers.
     - ``make scan_flush``, ``+test=capture``
   * - R12
     - BIST could take a bank with accepted reads still in flight.
     - minor
     - BIST takes a bank only after ``req_ready`` has been low for a cycle and
       the pipeline is empty, and its reads never raise ``rsp_valid``.
     - ``+test=bist_takeover``
   * - R12
     - The bank budget in ``shift`` was 20 ns, but 40% of 40 ns is 16 ns.
     - minor
     - The budget is 16 ns.
     - ``signoff run --early`` on both levels in CI, all modes
   * - R12
     - The top's 2.4 ns to the farthest partition pin does not hold on the
       lower metal layers.
     - minor
     - The trunk runs on TopMetal1 and Metal5.
     - ``make clock_skew``, tile sign-off clocks
   * - R12
     - The test bypass mux stands between the SRAM output and stage C.
     - minor
     - None needed, because the path keeps about 1.1 ns of slack at slow.
     - partition sign-off, ``full`` mode

Cases after RTL freeze
----------------------

Three more cases were worked through the plan and the requirements after RTL
freeze. Each got a directed test that was run on the design as it stood. The
tests found two faults, which were fixed in the RTL, and one gap in the
interface, which was settled there.

.. list-table::
   :header-rows: 1
   :widths: 5 36 16 24 19

   * - case
     - failing case
     - result on the frozen design
     - fix
     - covered by
   * - C1
     - In ``safe`` the PLL is off and the ``pll_clk`` leg's enable powers up
       at 1, or is left at 1 when the PLL stops while selected. No
       ``pll_clk`` falling edge comes to clear it, and the detector has turned
       the ``ref_clk`` leg on, so both legs are enabled. The first pulse of a
       restarted PLL, 1 ns after ``ref_clk`` falls, leaves ``l2_clk`` low for
       1 ns.
     - The stated case held, because the detector's allow flag also gated
       the leg. Restarts within the detector's window failed, with runts of
       0.3 to 3.7 ns, because the flag came through a divider and a
       synchronizer.
     - A stop detector cleared at once by the level of ``pll_clk`` clears
       the leg's enable asynchronously, gates the leg, and holds it until it
       has seen the ``ref_clk`` leg on.
     - ``+test=safe`` (its restarts run alone as ``+test=pll_restart``),
       ``make rate_restart`` (stale and random start states) and its case,
       sign-off gatesim from random starts and all ones
   * - C2
     - A ring reset alone, after the first word of a write has entered the
       request FIFO, leaves the core waiting for the rest, so the next
       packet's first word is taken as data. A read finished by the core
       during a ring reset leaves its response in the return FIFO to answer
       the next read.
     - Held. A packet is staged whole on flops that only a core reset clears,
       and responses carry the request's sequence number, so a stale one is
       discarded. A write whose last byte the node had taken up to two
       ``ring_clk`` periods before the reset could still be dropped, whole.
     - The interface now says that a write takes effect whole or not at all,
       that it is carried out once its last byte is more than two
       ``ring_clk`` periods old, and that every later response answers its
       own request.
     - ``+test=ring_reset`` (its FIFO cuts run alone as
       ``+test=ring_reset_fifo``)
   * - C3
     - Shifting rewrites the burst length or the settle count, either as
       flops on a chain or through a write strobe decoded by scanned ring
       flops, so capture gives the wrong number of pulses or gives them
       before ``scan_en`` has settled.
     - Shifting held, because ``RATE`` and ``CAPTURE`` were on no chain and
       refused writes in test mode. A ring reset in test mode, which acts
       directly there, returned them to their reset values, and the next
       bursts had 2 pulses after 20 cycles.
     - The reset of ``RATE`` and ``CAPTURE`` is held off by ``test_mode``
       through a kit OR gate.
     - ``make scan_capture`` (load, capture and unload on the final netlists)
       and its case, ``+test=capture``

Closure of the signed-off layouts
---------------------------------

A reading of the constraints, flow, layouts and run records after both levels
had passed sign-off raised the points below. Each was answered by a change, a
test or a written analysis, as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - point
     - question
     - answer
     - covered by
   * - R1
     - The tile's codec output gate (``scan_out & test_mode``) survives the
       mutants, since no RTL run has chain data.
     - The gate-level scan flush now drops ``test_mode`` with the chains
       loaded and checks ``scan_out`` at 0, and it fails on the final netlist
       with either stuck value of ``test_mode`` at one channel's gate. The
       mutant still counts as a survivor in sign-off, which runs RTL only.
     - ``make scan_flush scan_flush_cases``
   * - R2
     - The partition's ``pipeline_busy`` term survives, because the
       interface leaves the BIST takeover edge open.
     - The interface gives the exact edge, the model computes it and the
       bench checks it at every release of the banks.
     - ``+test=bist_takeover``, tile mutants 20 of 20 in control logic
   * - R3
     - Partition mutants in the stage-A read qualifier and the BIST element
       registers survive, since the top never changes ``bist_*`` during an
       element.
     - The interface says when the partition samples its BIST inputs. A bench
       at the partition's ports changes them during elements and runs an
       element without ownership.
     - ``tb_l2_bank`` (extra bench, 30 of 30 and 20 of 20). At a release it
       does not count, and the three mutants show as survivors there.
   * - R4
     - The partition's Liberty views are written in full mode only.
     - Views written under the safe and shift constraints carry no arc that
       the full-mode view lacks, with equal delays and checks at least as
       large. ``scan_en`` has no arc in any mode, since every mode holds it.
     - ``make view_arcs`` and its case
   * - R5
     - Every tile run ends global routing one track over at one gcell.
     - The read mux, repair buffers and diodes gathered against bank 2's
       service pins. A 35% band along each service edge removed it.
     - run record *l2_data_tile: global-route overflow under bank 2*
   * - R6
     - Flat timing sums several extraction entries on one net.
     - Six top nets each feed two ``chain_in`` pins of bank 2, each pin with
       its own entry. Summing is the right reading. The reader now fails on
       any note it cannot place, and a SPEF check catches faults it accepts.
     - ``make flat_timing flat_timing_case``, run record *l2_data_tile:
       partition extraction in flat timing*
   * - R7
     - The stop detector can race a ``pll_clk`` edge at the 4th ``ref_clk``
       edge of a stop.
     - Worked out in the plan: only a low stop of 60 to 80 ns with the PLL
       leg on is exposed, with a runt on ``l2_clk`` in about 2.5% of such
       stops. No change removes the race. It stays a listed weakness.
     - plan, *Stop detector window*, ``make rate_mux_window``
   * - R8
     - Which endpoints does each exception cover, and does any hide a path
       within one clock?
     - In shift mode the ring-side crossings were one clock, and their
       exceptions hid 100 endpoints. They now hold in full and safe only. No
       exception hides a path within one clock in any mode.
     - ``make exception_endpoints`` and its case, *L2 data-array tile:
       timing exceptions*

Cases of the late releases
--------------------------

Five more cases were worked through the plan for release 1.0.1 and for the
late change of release 1.1. Each names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - finding
     - failing case
     - fix
     - covered by
   * - R13
     - A ring write to bank 0's ``ERROR_ROW`` (0x103) has no wire to the
       partition, which learns of writes only through ``cfg_clear[1:0]``, one
       wire a counter, and the top's ports are frozen.
     - ``ERROR_ROW`` is read-only, and each flag is cleared by the write that
       clears its counter.
     - ``+test=registers +error_row`` on the patched sources: clears in the
       cycle of an error and on the counter's edge, read back; writes to 0x103
       change nothing. The partition bench clears on exact edges.
   * - R14
     - With only ``files.synth`` naming the change, the ``rtl`` check, the
       bench and the mutants would run the released RTL, and a bench changed
       in place would fail the kept sign-off of 1.0.1 at offset 0x03.
     - RTL, model and bench changes are patches in ``eco/`` applied to a copy,
       which each ECO'd level's design description names.
     - ``make signoff_1_0_1`` and ``make signoff`` (release 1.1) from one
       checkout
   * - R15
     - Copying the readout register's whole fan-in cone from a new synthesis
       replaces most of the fail-log readout, so ``[frozen]`` placement would
       fail on hundreds of removed cells.
     - The ECO adds the new registers and changes existing logic at the fewest
       gates: the readout's output registers take the new fields through one
       gate each, and the top's decode net, found by what it computes, through
       one gate.
     - sign-off's ``frozen`` figures in run record *ECO of release 1.1*
   * - R16
     - A configuration named ``l2_bank_eco`` includes no locked limits of its
       own name and fails ``lock``, and the tile's ``levels`` check would read
       the released partition's run.
     - Locked ``l2_bank_eco`` and ``l2_data_tile_eco`` limits, each including
       its level's limits, and the tile's partition macro naming the
       partition's ECO run as its report.
     - ``lock`` and ``levels`` judged in the release 1.1 run
   * - R17
     - The stop detector's registers have no reset, so in the restart runs
       from stale or random states the allow pin can fall at the first
       ``ref_clk`` edge, and an assertion that it falls only after a 60 ns
       stop fires.
     - The assertion is armed for each detector register once a ``pll_clk``
       level has cleared it, and the listed race is its one other exception.
     - ``make rate_restart`` (every restart, rate switch and safe run on the
       RTL) and ``make allow_assertion_case``, run record *l2_data_tile: PLL
       leg allow pin asserted*. Without the arming the check fired in 18 of
       24 random starts; with it, in none.

Cases of release 1.2
--------------------

Five more cases were worked through the plan for the rate mux fix of release
1.2, a second ECO of the top. Each names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - finding
     - failing case
     - fix
     - covered by
   * - R18
     - The fix forces the synchronizer to "the ``ref_clk`` leg is off", but
       the kit's only flop with a set pin is a scan flop that synthesis does
       not use, so the reference synthesis stores the complement in
       clear-type flops. An ECO that swapped in the set flop would fail
       equivalence on polarity and move two sinks of the ``pll_clk`` root
       net.
     - The synchronizer's flops keep their place and clock pins. Their clears
       move from the tie to the stop flag's net, the first flop's D takes
       ``ref_enable`` ahead of its inverter, and one new inverter gives the
       loads the old polarity, as the reference synthesis does.
     - ``make eco2_equiv`` (proved, and its case with the inverter turned is
       found), and ``make eco2_rate_mux_window``: the leg's insertion (0.219
       to 0.236 ns at slow to the gate) and gating hold (+0.145 ns at fast)
       are the same before and after, run record *ECO of release 1.2*.
   * - R19
     - The constraints bound every ``pll_clk`` endpoint of the stop flag with
       ``set_max_delay`` and a hold false path, whose reason is that the flops'
       D equals their reset value. The new clear pins would fall under it
       silently, though after a low stop the same rising edge clocks the
       synchronizer and starts the release.
     - In the 1.2 constraints (a patch on a copy) that pair names
       ``pll_free`` and ``pll_enable``, and the new clears get a pair, a
       crossing entry and a reason of their own. Removal and recovery come
       from the layout's delays.
     - ``make eco2_rate_mux_window`` at slow and fast on the 1.2 top (removal
       +1.34 and +0.51 ns, recovery +2.76 and +3.56 ns, with uncertainty),
       and ``make eco2_exception_endpoints``, which lists each endpoint under
       the line that governs it. The constraints of 1.0.1 and 1.1 stay as
       released (*Exceptions*, *Stop flag*).
   * - R20
     - The patch rules apply every patch in ``eco/`` to one copy in one build
       tree, so with the fix added there ``make signoff_1_1`` would synthesize
       the fixed rate mux as 1.1's reference and fail equivalence on the 1.1
       layout.
     - The fix is its own patch set, ``eco/1.2/``, applied after 1.1's into
       ``build/eco2/src`` with its own build tree.
     - ``make signoff_1_1`` and ``make signoff`` (release 1.2) from one
       checkout, run record *Release 1.2*
   * - R21
     - ``switch_stop`` saw 5 of its 10 leaks without the rate mux probes, which
       netlist runs lack, the random-start sweep's failing seeds moved when the
       bench changed, and sign-off's random mutants need not touch the new
       clear.
     - The netlist run judges only what it sees at the ports and clock pins, a
       case runs the sweep on the 1.1 RTL and needs a failing seed, and
       project cases remove, tie off and misplace the new clear.
     - ``make eco2_switch_stop_netlist`` and its case (the 1.1 RTL and netlist
       fail at the ports, 8 of 2,760), ``make eco2_restart_sweep`` (60 of 60
       seeds pass) and its case (seed 9 fails on 1.1), ``make
       eco2_clear_cases`` (four mutants fail with the pulse beside the open
       leg, two of them only with the probes, which is listed).
   * - R22
     - A ``pll_clk`` restart inside the stop detector's race window leaves the
       flag a runt, which clears ``pll_free`` and the ``ref_clk`` leg's
       release but misses the new clear. The stale pair survives, and the two
       legs overlap after the ``ref_clk`` leg is forced on again.
     - The plan's runt and metastable-flag cases include the new clear. The
       flag's edges reach all seven pins of its net within 0.2 ps, so only the
       flops' own spread near threshold can split them. What remains is
       listed with its window.
     - ``make eco2_rate_mux_window`` on the 1.2 top, the plan's *Stop detector
       window* (an estimated restart band of -0.27 to -0.10 ns at slow),
       and the README's known weaknesses.

Cases of release 2.0 (125 MHz grade)
------------------------------------

The order for the 125 MHz grade was read for what fails at 8.0 ns. Each case
below names the run that answers it. The runs on the grade's layouts are
steps of the release run of 2.0 (*Release 2.0: the clean-checkout sign-off
run*), whose layouts are byte for byte those of the working build; the start
record's runs (``make g125_start``) are not part of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - case
     - failing case
     - fix
     - test or run
   * - R23
     - SRAM clock pins moved early as far as the partition's 0.5 ns skew
       allows would break the tile's 0.7 ns, which rests on the partition's
       0.35 ns goal, and would cost setup at the SRAM enables.
     - The SRAM pins stay balanced to the stage-C mean within 0.08 ns, since
       the read path keeps positive slack that way.
     - ``make g125_start`` (read path -0.122 ns as reported on the 1.2
       partition at 8.0 ns, -0.007 ns without the clock offset) and
       ``make g125_sram_clock`` on the 2.0 partition (read path +0.100 ns at
       slow, enables at least +3.508 ns, skew 0.248 ns with the SRAM pins);
       records *SRAM clock plan of the 125 MHz grade* and *Start at 8.0 ns*.
   * - R24
     - The half period of 4.0 ns leaves 0.1 ns against the 3.9 ns phase, and
       runs without delays print 4.000 ns whatever the layout does.
     - The phases at the ``l2_clk`` pin come from the layout's rise and fall
       arrivals, and the input duty the tile needs is stated.
     - ``make g125_l2_clk_phase`` (3.986 ns and more with one derate for both
       edges, 48.93% to 51.23% duty). The cross-derated reading, 3.737 ns at
       slow, is listed as a miss in the README.
   * - R25
     - Moving the 1.2 sources into the tree or building 2.0 in the 1.x build
       folders would change the locked bench or overwrite 1.x databases.
     - The grade is 1.2's copy with its own patches in ``build/g125``.
     - ``make g125_source`` and the layouts in ``build/g125/work``; ``signoff
       lock`` passes in both sign-off runs of the release run, and ``make
       signoff_1_2 SIGNOFF_ARGS=--release`` passed after it in the same
       checkout, rebuilding the 1.2 layouts byte for byte as released.
   * - R26
     - Power rises with the clock, so the top's drop nears its 1.5% share.
     - The 125 MHz limits share the 3% as 1.0% and 2.0%.
     - Sign-off's ``power`` and ``ir`` on the 1.2 layouts at 8.0 ns
       (``make g125_start``: 0.05% and 1.44%) and on the 2.0 layouts
       (0.046% and 1.48%, 30.6 and 129.6 mW).
   * - R27
     - A netlist that grows at 8.0 ns rounds to 261 rows and breaks the
       outline goal and the drop-in.
     - The grade's settings fix 260 rows and check the 4,294.08 um square.
     - Sign-off's ``die_area_um2`` goals and ``[frozen]`` ports, pins, pin
       order and outline against the 115 MHz layouts (both pass), and
       ``make g125_tile_checks`` (partition utilization 52.8%).

Cases of releases 2.1 and 2.1.1 (spare cells and the first metal-only change)
-----------------------------------------------------------------------------

The order for 2.1 and 2.1.1 was read for what fails in ordinary operation,
at limits and mode changes, and against the budgets. Cases R28 and R31 and
the points below them are answered by 2.1, and R29, R30, R32 and the lesser
points of 2.1.1 by the metal-only change of 2.1.1. The runs on the 2.1
layouts are steps of ``make signoff_2_1`` (release 2.1), and those on the
2.1.1 layouts steps of ``make signoff`` (release 2.1.1), unless named
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - case
     - failing case
     - fix
     - test or run
   * - R28
     - Sign-off fed the top along every TopMetal2 strap, so the partitions'
       current never crossed the top's grid and the top's drop showed
       little.
     - The top is fed at 142 ``VDD`` and 143 ``VSS`` points on the west and
       south edges, from the layout (``scripts/ir_sources.tcl``). The notch
       channel's ``VDD`` stubs, which had no cut to TopMetal2, are joined.
       No supply pin moves or is added.
     - Sign-off's ``ir`` on 2.0 with the old feed (1.48%) and the new one
       (1.95%, 0.64% with the stubs joined), and on 2.1 (``ir`` of
       ``l2_data_tile_125_spare``); ``make g21_ir_sources`` and its case;
       run record *IR drop fed at the outline*.
   * - R29
     - A restart of a low stop with the ``pll_clk`` leg on can put a runt on
       ``l2_clk``, and latching the allow alone leaves the window.
     - Release 2.1.1 latches the low stop's term ahead of the NOR, so every
       pin of the flag's net, the allow and ``pll_enable``'s clear among
       them, sees one latched flag, and the high stop stays direct.
     - Step *rate mux window* (``g211_rate_mux_window``): the flag's paths to
       both gate pins on 2.1 and the latch's paths on 2.1.1, window +0.699
       to +0.914 ns at slow (2.1: -0.234 to +0.770 ns). The case table with
       the stop high and the leg on is in the plan (*Stop detector window*).
       Step *pll_clk stopped in a switch* on the 2.1.1 sources.
   * - R30
     - The window that a latch leaves is its setup, D-to-Q and path to the
       gate less its clock's lead, and a SIGNOFF PASS says nothing of it.
     - The 2.1.1 constraints drop the case value on the allow pin in
       ``full``, so the latch's path to the gate is a clock gating check at
       slow and fast, and the latch's D gets the crossing bound. The record
       gives the whole window with each delay.
     - Tile sign-off of ``l2_data_tile_125_metal`` (its ``slack`` holds the
       gating check), step *rate mux window*, and the timing simulation
       across the window (``make g211_runt_sim`` and its case, which fails
       on 2.1); run record *The stop latch of release 2.1.1*.
   * - R31
     - Spare flops left to the tree would hang the rate mux group's latch on
       ``l2_clk`` or beside the leg gate, with no lead.
     - Spare flops are on their group's clock net before the tree. The rate
       mux group's latch and clock gate are kept off the ``pll_clk`` tree
       while it is built (as two more sinks they gave it a third level, and
       the leg gate's pin came 0.13 ns later than on 2.0) and then go on the
       ``pll_clk`` port net.
     - ``make g21_spare_reach`` and its case: every spare of the table
       placed, tied and open, clock pins on clock nets, and the latch and
       clock gate leading the leg gate's clock pin at slow and fast.
   * - R32
     - A cell in series with ``pll_clk`` would move the phases and the input
       duty after the base is fixed.
     - Release 2.1.1 adds no cell on that path: the latch and the NOR sit on
       the flag's side of the gate.
     - Step *l2_clk phases* on both tops, and step *rate mux window* for the
       legs' insertion. Partly met: the one-derate phases (3.977 against
       3.975 ns) and the input duty (49.04 to 51.29% against 49.06 to
       51.29%) are no worse, but the cross-derated high phase (3.724 against
       3.725 ns), the leg's late insertion to the gate and the tile's
       ``pll_clk`` insertion are 1 ps worse, from the coupling of the changed
       nets beside the leg's clock wires. Listed.
   * - lesser
     - Spares beside the partition's stage-D and response registers could
       take the sites of paths that keep about 0.1 ns.
     - That group stands 60 um south of the registers' centre.
     - Partition sign-off of ``l2_bank_125_spare``: setup +0.112 ns at
       slow in ``full`` (2.0: +0.101 ns); ``make g125_sram_clock`` with the
       2.1 variables (read path +0.112 ns).
   * - lesser
     - A later build of 2.1 could differ from the released base that a
       metal-only change starts from.
     - The release run records a digest of both levels' final databases
       and GDS.
     - ``make g21_digest``, a step of the release run.
   * - lesser, 2.1.1
     - The used latch needs its sign-off entries and a crossing; the earlier
       ECOs' placement and fill steps would fail ``base_layers``; the router
       may move other wires; the band where a runt flag splits the clears
       must be read again on 2.1; the figure that the attempts are judged by
       must be set first.
     - The latch is listed under ``[[allow]]`` with crossings into and out
       of it. The change places and fills nothing, and records every wire of
       another net that the router moved. The band is read again on 2.1 and
       on 2.1.1. The window of the restart edge at slow and fast is set as
       the figure before the attempts.
     - Sign-off's ``structure``, ``crossings`` and ``frozen`` with
       ``base_layers`` (0 cells added, removed, resized or moved); step
       *metal-only change* (``g211_wire_changes``: one net besides the
       changed ones); step *2.1 digest* and its case; run record *The stop
       latch of release 2.1.1*, sections on the band and the attempts.
   * - 2.0 reading
     - The plan named the testbench's author; the interface did not say
       how its 3.9 ns phase bound reads the rise and fall arrivals; the
       README had 370 lines.
     - The plan says what the bench is written from; the interface states
       the same-derate reading and its reason, with the cross-derated
       figure kept as a listed miss; the README is short, with the history
       in ``runs/history.rst``.
     - Read in full: the plan's *Verification*, the interface's *Core clock
       and rate switch*, and the README.

Cases of release 3.0 (1,024-row derivative)
-------------------------------------------

The order for the derivative was read, with its plan, its locked limits,
2.0's SRAM clock record, 2.1.1's stop latch record, the outline feed record,
the RTL and the kit's views of the 1,024-row macros, for what fails in
ordinary operation, at limits and mode changes, and against the budgets.
Nothing was run for the reading. The fixes are in "L2 data-array tile,
1,024-row derivative: plan". The column on the right names the test or run
that answers each case, on the layouts that commit ``a9b4f6e`` builds. The
release run of 3.0 has not yet been made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - case
     - failing case
     - fix
     - test or run
   * - R33
     - A lead of the stop latch over its setup, D-to-Q and the path to both
       gate pins would pull the allow pin's gating hold, which falls one for
       one with the lead, to -0.20 ns at slow and -0.12 ns at fast, and the
       timer takes no exception that ends at a gating check. Delaying the
       gate alone breaks ``pll_enable``'s gating hold (-0.035 ns at fast
       with 0.18 ns), and a lead of 1.24 ns puts a 0.8 ns pulse on
       ``l2_clk`` at each switch to ``pll_clk``. The window formula used
       setup and both pins.
     - The whole ``pll_clk`` leg and the capture pulses take ``pll_clk``
       after a designed delay (one kept ``sg13g2_buf_1``), with only the
       stop detector and the latch on the port net. The lead is bounded by
       the allow pin's gating hold at fast and by ``pll_enable``'s removal.
       The window is D-to-Q plus the path to the allow pin plus the latch's
       hold less the lead, and it is released as it is left, narrower than
       2.1.1's at both corners.
     - ``make d30_tile_stop_latch_check`` and ``make d30_runt_sim`` with
       their cases (run record *Stop latch of the derivative*): lead 0.363 /
       0.143 ns, window 0.105 / 0.047 ns against 2.1.1's 0.215 / 0.087 ns,
       every runt of the simulation inside it, allow pin gating hold +0.129
       / +0.026 ns, every removal and recovery positive;
       ``make d30_l2_clk_phase``: phases 4.328 ns, 4.021 ns cross-derated,
       leg insertion 0.431 / 0.171 ns.
   * - R34
     - With the SRAM clock pins 0.30 ns early, the skew measured as 1.x and
       2.x did (SRAM pins counted) widens by 0.22 to 0.30 ns, to about 0.5
       to 0.6 ns in a partition and 0.74 to 0.82 ns across the tile, while
       the plan gave the SRAM pins a tolerance without a figure. The read
       path is -0.128 ns at 8.696 ns with the pins balanced.
     - The SRAM clock pins are a group of their own in the tree, with a
       latency target of 0.30 ns early against their stage-C registers'
       mean at slow, within +-0.08 ns. The skew targets count the
       registers, and the skew with the SRAM pins counted is given beside.
     - ``make d30_sram_offset`` and its case: -0.359 to -0.282 ns at
       slow; ``make d30_check_clock`` and ``make d30_tile_checks``: skew
       0.229 ns in the partition (0.478 ns with the SRAM pins) and 0.520 ns
       across the tile (0.793 ns); read path +0.283 ns at slow (run record
       *SRAM clock offset of the derivative*).
   * - R35
     - 339 rows would give a die of 1,288.98 um and 2,590,850 um2, over the
       outline goal of 2,576,000 um2. The floorplan script's 53% rule would
       give 388 rows, and the floorplan check and the spare plan held 53%.
     - 337 rows and a set die of 2,010.00 x 1,281.42 um. The derivative's
       utilization target is 61% counting the macros, with 1.2's tolerance,
       in every check that held 53%.
     - Sign-off of ``l2_bank_1024``: ``die_area_um2`` 2,575,654 um2 under
       its goal; ``make d30_utilization``: 61.0% against 61%, and the
       floorplan check at placement (59.4%, within the tolerance).
   * - lesser
     - Without 2.1's join of the notch channel's stubs, 2.0 read 1.953%
       with the outline feed. The tile's outline goal named the L where the
       figure is the bounding square. The reset inputs' 8 ns bound failed
       by 0.306 ns at ``u_bank3`` in 1.2, and banks 0 and 3 stand farther
       now. How the designed delay meets the capture pulses was not read.
     - The top's grid takes 2.1's join. The goal is the bounding square,
       22,828,520 um2. The bound is split as 6.0 ns in the top and 2.0 ns in
       the partition. The capture pulses take ``pll_clk`` after the same
       delay as the leg.
     - Sign-off of ``l2_data_tile_1024``: IR drop 0.98% with the outline
       feed, ``die_area_um2`` 22,828,520 um2; ``make d30_tile_checks``:
       the reset shares at most 3.584 ns (top) and 1.726 ns (partition),
       whole at most 5.213 ns, with its case; run record *Stop latch of the
       derivative* for the capture pulses.

Cases of the reset and scan enable mend
---------------------------------------

These faults were found in the interface's rules after 1.2, 2.1.1 and the
derivative's layout, by reading the RTL against the interface and tracing
the cases below in the RTL. They hold in every build, because the builds
share the top's ring node, reset synchronizers and scan wiring. The fixes
are in the plan, sections *Resets*, *Ring node and FIFO depth* and *Scan*.
The right column names the test or run for the derivative. The same
changes are made by an ECO on the tops of 1.2 and 2.1.1 (releases 1.3 and
2.1.2), with the same tests on their sources.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - case
     - failing case
     - fix
     - test or run
   * - R36
     - With ``test_mode`` 0 and ``scan_en`` held at 1, every clock gate of
       the partitions is open, so the MISR folds in every cycle and every
       filled fail-log entry loads again. The chains of both levels take
       the same net, so every scan flop shifts in mission use.
     - One AND gate with ``test_mode`` in the top drives the clock
       controller, the partitions' ``scan_en`` pins and every scan flop of
       the top.
     - Bench run ``scan_en_mission`` (MISR read twice, ``LOG[0]`` and
       ``LOG[1]`` with another row on the port), failing with the gate
       bypassed (``make d30_mend_cases``); ``make d30_scan_enable_gate`` on
       the final top, with its case.
   * - R37
     - A ring reset that falls just after a read's last byte lets the
       response FIFO unload the cut response's header and sequence byte
       into registers held at 0. Its data then completes a response with
       sequence 0, which answers the next read when that one also has
       sequence 0 (the sixth of 16 rounds in the interface's case).
     - The ring node's response holding registers have no reset, so they
       take every byte that leaves the FIFO and a cut response keeps its
       own sequence number.
     - Bench run ``ring_reset_cut`` (16 rounds, every answer exact),
       failing with the reset put back on those registers
       (``make d30_mend_cases``).
   * - R38
     - The ring reset cleared the ring node's packet registers
       asynchronously while the request FIFO's staging, cleared only by the
       core reset, sampled them: a write could reach the core with some
       bits cleared. A core reset cleared the FIFOs' ring side while the
       node's answer logic sampled it: a request could lose its answer.
     - The ring reset and the ring side's copy of the core reset are
       asserted at a ``ring_clk`` edge. A synchronizer of its own clears
       the ring node's output register at once.
     - ``make d30_reset_crossings``: no crossing but the two listed rate
       mux pairs; 151 more on 2.1.1's sources, which have the derivative's
       top. Its case makes the core reset asynchronous again and fails.
   * - R39
     - Found by the crossing check: the partitions, reset at a clock edge,
       sample the core registers (BIST commands, ``INJECT``, ``CFG``
       address and clears), which the core reset cleared asynchronously. A
       write accepted in the reset's first edges could store a misplaced
       injected error.
     - The core reset is asserted at a clock edge too, two flops after the
       pin, as the partitions' copy always was.
     - ``make d30_reset_crossings`` and its case (110 crossings with the
       core reset asynchronous).
