l2_data_tile: start of the 125 MHz grade
========================================

Before the grade's own layouts are judged, the routed layouts of release 1.2
(the 1.1 partition and the top of the second ECO) were timed with pll_clk at
8.0 ns. Each level was timed alone with sign-off's extraction of its layout,
one corner per session, in every mode at slow and fast, and the tile was also
timed flat across the hierarchy. The start record uses the 2.0 constraints of
the grade. These count the partition's bank ports from its clock pin, while
the 1.2 constraints count them from the registers' mean arrival, so the bank
outputs now carry the partition's own clock insertion (about 1.5 ns at slow).

Every figure below comes from ``make g125_start`` (18 sessions, 18 s), which
writes the reports to ``build/g125/start/LEVEL/MODE_CORNER/`` and the table to
``build/g125/start/classes.txt``, except for power and IR drop, which come
from the sign-off runs named in their section.

Failing endpoints
-----------------

Only ``full`` at slow fails. Safe and shift pass at both corners on every
level, and no hold, removal, recovery or gating check fails anywhere (worst
hold 0.065 ns at fast, in the partition). The flat run reports::

    FAIL  setup full slow: worst -0.181 ns, total -14.005 ns, 295 endpoints miss (u_bank0 9, u_bank1 9, u_bank2 9, u_bank3 9, top 259)

============= ================== ======= ========= ==========================================
level         class              count   worst ns  stages of the worst path
============= ================== ======= ========= ==========================================
partition     SRAM read, stage C 7       -0.122    SRAM > buf_1 > mux2_1 > sdfrbpq_1
partition     bank ports out     230     -0.518    sdfrbpq_1 > dlygate4sd3_1 x4 (rsp_data)
partition     service            2       -0.180    sdfrbpq_1 > 20 gates (u_readout to cfg_rdata)
top           bank ports out     30      -0.086    l2_bank > buf_4 (bank0_rsp_data)
flat          SRAM read, stage C 28      -0.122    as in the partition, all four banks
flat          bank ports out     258     -0.181    sdfrbpq_1 > dlygate4sd3_1 x4 > buf_4
flat          service            8       -0.180    as in the partition, all four banks
============= ================== ======= ========= ==========================================

The classes compare and MISR, ECC, bank ports in, top logic, rate mux, clock
controller and crossings have no failing endpoint in any mode or corner.

SRAM read path
--------------

The worst read is ``g_data_sram[0].u_sram.u_macro`` to
``stage_c_data[24]`` at slow (``endpoint_classes.py --sram``)::

    SRAM clock pin arrival 1.470 ns, stage-C clock pin arrival 1.355 ns, offset -0.115 ns
    SRAM clock to output 6.770 ns, rest of the path 0.634 ns
    uncertainty -0.240 ns, pessimism 0.042 ns, setup -0.405 ns
    slack as reported -0.122 ns, with both clock pins together -0.007 ns

The SRAM clock pin arrives 0.115 ns after the stage-C registers, because of the
SRAM clock balance buffer (``sram_clock_delay5736``). With the two pins
together the path still misses by 7 ps, so the offset alone does not close it.

Power and IR drop
-----------------

Power runs at 8.0 ns on the 1.2 layouts with the grade's constraints:
``signoff run grade125/start/l2_bank_125_start.toml --only power,ir -j 4 --out build/g125/start/signoff_l2_bank_125_start``
and the same for ``l2_data_tile_125_start``.

========================= ============= ============= ==============
level                     power mW      IR drop mV    IR drop %
========================= ============= ============= ==============
partition                 30.63         0.58          0.05 (limit 1.0)
tile                      129.77        17.31         1.44 (limit 2.0)
========================= ============= ============= ==============

Of the partition's 30.63 mW, 15.81 mW are the SRAMs. The tile takes each
partition at its start run's 30.628 mW (``[power] macro_mw``), since its
timing view carries no power. The top alone draws 7.26 mW. The top's IR drop
is the same with and without the partitions' power, so the partitions'
current is not in the top's grid analysis.

Cause and fix in the new layout
-------------------------------

Bank outputs. Each ``rsp_data`` register drives its pin through four hold
delay cells (2.8 ns), which the 1.2 layout built against the output minimum
counted from the mean arrival. Counted from the clock pin, the 1.5 ns of
insertion already covers the 0.6 ns hold, so the new layout must build no
such padding and place the response registers at their pins. At the top the
1.2 view's clock-to-output (4.6 ns) is what misses, so it closes with the
partition.

SRAM read. The SRAM clock balance delay costs 0.115 ns, and the bypass mux and
rebuffer 0.63 ns. The new layout should drop the SRAM clock delay buffer or
give the stage-C gated tree the same insertion, and place the bypass muxes
and stage-C registers at the SRAM pin edges.

Service readout. The ``u_readout`` address decode to ``cfg_rdata`` is a
20-gate path. Repair should size it, and the readout registers should sit
together near the service pins.

What was not run
----------------

The flat run has no SRAM read report of its own, since each partition gives
the same path. Only power and IR drop were run at sign-off. The partitions'
power in the tile is an estimate taken from the partition's run.
