l2_bank: whole sign-off runs on the routed partition
====================================================

Final whole run
---------------

The layout of 260 rows (2,010 x 990.36 um, run ``l2_bank.route9``, built at
commit ``65b446c``) was judged by ``signoff run signoff/l2_bank.toml -j 4
--record``, with the testbench of that commit. It took 18 minutes and ended::

    PASS  slack        63 of 63 items passed, 373 s
    PASS  gatesim      24 of 24 items passed, 930 s
    PASS  drc          3 of 3 items passed, 946 s
    PASS  mutants      2 of 2 items passed, 1055 s
    SIGNOFF PASS l2_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

================================ ==================================
figure                           final run
================================ ==================================
placed cells, cell area          18,090, 363,248 um2
utilization                      53.1%
setup, full / safe / shift, slow +0.528 / +5.870 / +13.270 ns
hold, worst (fast)               +0.065 ns
clock latency, skew, port skew   1.447, 0.106, 0.060 ns
power (workload), IR drop        29.1 mW, 0.045% (0.54 mV)
coverage, lines / branches       100% / 100%
mutants, all / control           29 of 30 / 18 of 20
================================ ==================================

Three mutants survived in this draw. Mutant 16 (``~bist_running`` stuck at 1
in the stage-A read qualifier) and mutants 91 and 99 (the element registers of
``bist_generator`` loading on every cycle) change nothing at the ports while
the sequencer holds its element fields steady for the whole element, which it
always does. They stand as known weaknesses of the testbench, which does not
change the element fields while an element runs, since the interface gives the
partition no such case. The earlier runs below are kept for their causes.

The routed ``l2_bank`` was judged by three whole runs of
``signoff run signoff/l2_bank.toml -j 4``. The last one, on the layout at
``FAIL_LOG_DEPTH`` 6 (flow through ``make all``, sign-off ``--only`` run
``l2_bank.route7``), took 16 minutes, ran with ``--record`` and wrote
``build/signoff/l2_bank/report.json`` and the row in ``runs/signoff.csv``. Its
verdict is ``SIGNOFF FAIL`` with 25 checks passed and three failed: coverage
and mutants, which judge the testbench, and sdc, which judges the port budgets
that the configuration lists. Every check that reads the layout passed.

Last run, layout and timing
---------------------------

============== ======================= ==============================================
check          items                   figures
============== ======================= ==============================================
placement      3 of 3                  16,930 cells, 345,148 um2, 55.1%
grid           7 of 7
antenna        1 of 1
routing        6 of 6                  1.874 m of wire, 134,295 vias, 0 violations
drc            3 of 3                  kit deck with the extra rules
lvs            11 of 11                SRAMs as the kit's black boxes
power          3 of 3                  28.1 mW, 15.3 mW of it in the SRAMs
ir             2 of 2                  0.042% (0.5 mV), limit 1.5%
parasitics     3 of 3
corners        15 of 15
slack          63 of 63                setup +0.619 ns, hold +0.092 ns
electrical     28 of 28
clocks         15 of 15                latency 1.520 ns, skew 0.107 ns, 55 ps slew
constrained    26 of 26
exceptions     3 of 3
crossings      4 of 4
equiv          6 of 6                  with ``scan_en`` at 0
rtl            7 of 7
gatesim        2 of 2
bench          4 of 4                  14.72 GB/s, read latency 4 cycles
design, size   14 of 14, 2 of 2        10,804 synthesized cells
structure      6 of 6
macros         11 of 11
============== ======================= ==============================================

The IR drop is static, with the supplies ideal at the 34 TopMetal1 pin shapes
of each net. DRC did not check density, and LVS and DRC treat the SRAMs as
black boxes.

Last run, failures
------------------

``coverage`` and ``mutants`` judge the testbench that runs the partition
where it stands in the tile::

    fail lines: 69.264 % (at least 90), 160 of 231 covered; not rtl/bank/bank_readout.sv:48, ...
    fail branches: 56.818 % (at least 90), 50 of 88 covered; ...
    fail all: 33.333 % (at least 85), 10 of 30 caught (0 others proved equivalent)
    fail control: 35 % (at least 70), 7 of 20 caught (0 others proved equivalent, 3 set aside)

``sdc`` failed six items, because the configuration gives port budgets only
for the bank ports in ``full``::

    fail input_delay/full: bist_background[0], bist_background[1], bist_clear and 50 more: no [[timing.port]] gives input_ns (the SDC has [0, 4.348] ns against the mean clock arrival at slow_1p08V_125C); chain_in[0], chain_in[10], chain_in[11] and 11 more: no [[timing.port]] gives input_ns (the SDC has [0, 5.218] ns against the mean clock arrival at slow_1p08V_125C)

The other five items are ``output_delay/full`` and the input and output
delays of ``safe`` and ``shift``, where the bank ports have no entry either
(the SDC has 8.3 ns in ``safe`` and 16.3 ns in ``shift``).

Earlier runs
------------

The two earlier whole runs were on the layout at depth 4, with hold margins of
0.10 and 0.15 ns. Both failed the same way: the design description then named
``rtl/cells/clock_icg.sv``, which was not in the work tree, so design, bench,
coverage, mutants, gatesim, rtl, macros, power and ir could not run. Their
layout checks passed as in the last run.

============================ ================= ================= =================
figure                       whole run 1       whole run 2       whole run 3
============================ ================= ================= =================
fail-log depth               4                 4                 6
setup, worst                 +0.619 ns         +0.631 ns         +0.619 ns
hold, worst                  +0.024 ns         +0.051 ns         +0.092 ns
cell area                    292,296 um2       294,354 um2       345,148 um2
DRC, LVS                     pass, pass        pass, pass        pass, pass
checks passed                18                18                25
time                         12.5 min          11.5 min          16 min
============================ ================= ================= =================

Layout of 260 rows
------------------

After these runs the outline grew to 260 rows (2,010 x 990.36 um) for the hold
padding of the bank inputs, described in *l2_bank: earliest bank input and the
port-budget audit*. On that layout the six groups of ``--only
slack,electrical,clocks,placement,routing,sdc`` passed (run ``l2_bank.route9``:
setup +0.528 ns, hold +0.065 ns, 18,090 cells, 363,248 um2, 53.1%). No whole
run has judged that layout alone yet. One whole run was started while the
layout was being rebuilt, so it read parts of both layouts, and it is not
counted here. Two of its failures follow from the rebuild (sdc read the first
form of the bank-input constraint, and record the figures that grew with the
outline). The third may stand on the new layout too and needs a look::

    FAIL  gatesim      23 of 24 items passed, 1029 s
            fail final/test=capture: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 12944.060 ns ERROR [capture] req_ready differs between banks in a core reset: 1000

Not judged at this level: the skew and timing across the tile, and the
partition's Liberty against its layout, which the top's runs read.
