Run records
===========

Each row is a layout that decided something. Figures are sign-off's unless the
stage says ``flow``, where they come from the flow's own timing. WNS and TNS are
setup at slow in ``full`` (the worst mode), hold is the worst over modes and
corners, overflow is global-route overflow, DRC is the kit deck's marker count
and area is the cell area without macros, fill or decap. The record of each
run that changed the design is in the file named in the last column.
``signoff.csv`` holds the figures of the last recorded whole run of each level,
written by ``signoff run --record``, and of each ECO'd level. The clean-checkout release
runs are in ``release-1.0.rst``, ``release-1.0.1.rst``, ``release-1.1.rst``,
``release-1.2.rst``, ``release-1.3.rst``, ``release-2.0.rst``, ``release-2.1.rst``,
``release-2.1.1.rst``, ``release-2.1.2.rst`` and ``release-3.0.rst``. ``history.rst`` holds every
release's table of targets and the open points in full.

Partition ``l2_bank``
---------------------

=========================== ========== ======== ====== ========= ======== ===== =========== ======================================
run                         stage      WNS ns   TNS ns hold ns   overflow DRC   area um2    record
=========================== ========== ======== ====== ========= ======== ===== =========== ======================================
first placement, depth 4    place      +0.698   0      (ideal)   -        -     202,279     (flow) no record
route1, depth 4             route      -0.096   -0.096 +0.055    0        0     289,596     ``l2_bank-route-setup.rst``
route3 (whole), depth 4     route      +0.619   0      +0.024    0        0     292,296     ``l2_bank-hold-margin.rst``
route4 (whole), depth 4     route      +0.631   0      +0.051    0        0     294,354     ``l2_bank-hold-margin.rst``
route5, depth 6             route      +0.045   0      +0.092    0        0     343,907     ``l2_bank-depth6-corner-rc.rst``
route6, depth 6             route      +0.558   0      +0.068    2 edges  0     346,150     ``l2_bank-depth6-corner-rc.rst``
route7 (whole), depth 6     route      +0.619   0      +0.092    0        0     345,148     ``l2_bank-signoff.rst``
route8, 260 rows            route      +0.554   0      +0.065    0        0     363,250     ``l2_bank-bank-input-hold.rst``
route9, 260 rows            route      +0.528   0      +0.065    0        0     363,248     ``l2_bank-bank-input-hold.rst``
ECO of 1.1 on route9        ECO        +0.497   0      +0.065    0        0     364,417     ``release-1.1-eco.rst``
2.0 at 8.0 ns, 260 rows     route      +0.101   0      +0.137    1 track  0     357,970     ``l2_data_tile-125-layout.rst``
2.1, spare cells            route      +0.112   0      +0.133    1 track  0     358,676     ``l2-125-spare-layouts.rst``
=========================== ========== ======== ====== ========= ======== ===== =========== ======================================

The clock tree and the global-route settings of the partition were decided in
``l2_bank-clock-tree.rst`` and ``l2_bank-global-route.rst``.

Tile ``l2_data_tile``
---------------------

Setup is the worst over modes, since the shift-mode scan outputs set it in
the first run. Area is the top's own cells.

=================================== ========== ======== ====== ================= ======== ===== =========== ======================================
run                                 stage      WNS ns   TNS ns hold ns slow/fast overflow  DRC   area um2    record
=================================== ========== ======== ====== ================= ======== ===== =========== ======================================
1, real views, empty channels       GDS        -13.85   -      -0.957 / -0.447   1 track  -     113,610     ``l2_data_tile-port-channels.rst``
2, port buffers, shift constraints  GDS        +0.219   0      -0.706 / -0.348   1 track  -     129,840     ``l2_data_tile-shift-mode.rst``
3, repair in all modes              GDS        +0.101   0      -0.783 / -0.385   1 track  -     131,000     ``l2_data_tile-clock-trunk.rst``
4, scenes before constraints        GDS        +0.206   0      -0.585 / -0.339   1 track  -     131,440     ``l2_data_tile-clock-trunk.rst``
5-6, pin balance, trunk root delay  GDS        +0.139   0      -0.652 / -0.362   1 track  -     129,760     ``l2_data_tile-clock-trunk.rst``
7-9, reset bound, output buffers    GDS        +0.159   0      -0.665 / -0.361   6 tracks -     140,440     ``l2_data_tile-flat-timing.rst``
10, partitions with hold padding    GDS        +0.268   0      +0.316 / +0.097   1 track  0     139,206     ``l2_data_tile-signoff.rst``
11, CAPTURE reset held in test mode GDS        +0.262   0      +0.331 / +0.111   1 track  -     -           ``l2_data_tile-scan-enable-slew.rst``
12, rate mux stop detector          GDS        +0.269   0      +0.334 / +0.099   1 track  -     -           ``l2_data_tile-rate-mux-restart.rst``
13, service-edge bands              GDS        +0.260   0      +0.326 / +0.107   0        0     142,170     ``l2_data_tile-service-band.rst``
14, shift-mode crossings timed      GDS        +0.260   0      +0.253 / +0.070   0        0     144,998     ``l2_data_tile-shift-crossings.rst``
15, gating checks, aimed top tree   GDS        +0.313   0      +0.264 / +0.077   0        0     143,768     ``l2_data_tile-top-clock-aim.rst``
16, ECO of 1.1 on run 15            ECO        +0.310   0      +0.264 / +0.077   0        0     143,826     ``release-1.1-eco.rst``
17, ECO of 1.2 on run 16            ECO        +0.310   0      +0.264 / +0.077   0        0     143,831     ``release-1.2-eco.rst``
18, 2.0 at 8.0 ns, pin budgets      GDS        +0.693   0      +0.248 / +0.069   1 track  0     144,261     ``l2_data_tile-125-layout.rst``
19, 2.1, spares, outline feed       GDS        +0.726   0      +0.249 / +0.068   4 tracks 0     144,401     ``l2-125-spare-layouts.rst``
20, 2.1.1, stop latch in metal      ECO        +0.726   0      +0.231 / +0.057   -        0     144,401     ``release-2.1.1-eco.rst``
=================================== ========== ======== ====== ================= ======== ===== =========== ======================================

Runs 1 to 9 miss hold only on the bank inputs, apart from ``scan_out[7]`` in
shift mode in runs 2 and 3. Hold of runs 1 to 9 is sign-off's; that of run 10
is the flow's final timing, and sign-off's whole run on it is in
``l2_data_tile-signoff.rst``. Runs 11 and 12 give sign-off's setup from
``--only slack,electrical`` and the flow's hold, and area was not noted. Run 13
is sign-off's whole run with ``--record``, on commit ``1ca2465``. Run 14 is
the release layout, whose figures come from the whole runs of ``make signoff``. Run 15
is the layout of release 1.0.1 (rate mux gating checks timed, the top's clock
tree aimed at the partitions' sinks, one definition a cell in the GDS), and
run 16 its ECO for release 1.1, and run 17 the top's second ECO for release
1.2; the figures of all three come from the release runs. The tile's GDS merge, the rate mux gating checks, the allow-pin
assertion and the defect of a ``pll_clk`` stop inside a switch, fixed in 1.2, have
records of their own (``l2_data_tile-gds-merge.rst``,
``l2_data_tile-rate-mux-gating.rst``, ``l2_data_tile-allow-pin.rst``,
``l2_data_tile-switch-stop.rst``).

The 125 MHz grade of release 2.0 has its own records: the 1.2 layouts timed at 8.0 ns
(``l2_data_tile-125-start.rst``), its layouts and sign-off (``l2_data_tile-125-layout.rst``),
its clock analyses (``l2_data_tile-125-clocks.rst``) and its SRAM clock plan
(``l2_bank-125-sram-clock.rst``). The last row of each table above is the grade's
layout at 8.0 ns, with sign-off's figures from the release run of 2.0
(``release-2.0.rst``), whose layouts are byte for byte those of the working build;
overflow is the last global-route pass, and area the cells without macros, fill or
decap (the top's without its partitions).

Release 2.1 lays the grade out again with spare cells (``l2-125-spare-layouts.rst``,
whose last rows above come from the whole sign-off runs of ``l2_bank_125_spare`` and
``l2_data_tile_125_spare`` on the working build) and feeds the top's IR drop at its
outline (``l2_data_tile-ir-feed.rst``). Its release run is ``release-2.1.rst``.
Run 20 is release 2.1.1, 2.1's top changed in metal and vias alone by the
rate mux's stop latch, with the figures of its release run
(``release-2.1.1.rst``); its hold is the latch's gating check at the leg
gate. The change's record is ``release-2.1.1-eco.rst``.

Derivative ``l2_bank_1024`` and ``l2_data_tile_1024`` (release 3.0)
-------------------------------------------------------------------

The 1,024-row derivative is laid out from synthesis in its own build tree
(``build/d30``). Its first runs are in ``release-3.0-start.rst``. The rows
below are the layouts that commit ``a9b4f6e`` builds, with the figures of
sign-off's whole runs (both SIGNOFF PASS, ``--record``). A clean checkout
of ``a9b4f6e`` rebuilt both levels' final DEF, database and GDS byte for
byte. Setup of
the tile is the worst over modes with the partitions by their views, and area
the cells without macros, fill or decap (the top's without its partitions).

=================================== ========== ======== ====== ================= ======== ===== =========== ======================================
run                                 stage      WNS ns   TNS ns hold ns slow/fast overflow DRC   area um2    record
=================================== ========== ======== ====== ================= ======== ===== =========== ======================================
partition, SRAM clock offset        GDS        +0.274   0      +0.409 / +0.142   1 track  0     358,511     ``l2_bank_1024-sram-offset.rst``
tile, stop latch lead               GDS        +1.491   0      +0.129 / +0.026   0        0     146,959     ``l2_data_tile_1024-floorplan.rst``, ``l2_data_tile_1024-stop-latch.rst``
tile, reset and scan enable mend    GDS        +1.731   0      +0.133 / +0.025   0        0     143,452     ``reset-domains-and-scan-enable.rst``, ``release-3.0.rst``
=================================== ========== ======== ====== ================= ======== ===== =========== ======================================

The last row is the top of ``33db520``, laid out again from synthesis with
the mend, signed off whole on the working build and again in the release
run, with the same digest. Its partition is the one above, byte for byte.
The ECOs of the mend on 1.2's and 2.1.1's tops (releases 1.3 and 2.1.2) are
in ``reset-domains-and-scan-enable.rst``.
