l2_bank: whole sign-off run on the routed partition
===================================================

The routed ``l2_bank`` (flow through ``make all``, hold margin 0.15 ns) was
judged by one whole ``signoff run signoff/l2_bank.toml -j 4 --record``, which
took 11.5 minutes and wrote ``build/signoff/l2_bank/report.json``. An earlier
whole run on the layout with a hold margin of 0.10 ns took 12.5 minutes and
gave the same verdict on every check. The verdict is ``SIGNOFF FAIL``, with 18
checks passed. Every failure comes from the design description or from the
sign-off configuration, not from the layout.

Layout checks
-------------

All checks that read the layout passed:

============== ======================= =========================================
check          items                   figures
============== ======================= =========================================
placement      3 of 3                  14,949 cells, 294,354 um2, 55.1%
grid           7 of 7
antenna        1 of 1
routing        6 of 6                  1.631 m of wire, 0 router violations
drc            3 of 3                  kit deck with the extra rules, 684 s
lvs            11 of 11                SRAMs as the kit's black boxes
parasitics     3 of 3
corners        15 of 15
slack          63 of 63                setup +0.631 ns, hold +0.051 ns
electrical     28 of 28
clocks         15 of 15                skew 0.122 ns, port skew 0.079 ns
constrained    26 of 26
exceptions     3 of 3
crossings      4 of 4
equiv          6 of 6                  with ``scan_en`` at 0
============== ======================= =========================================

The DRC run notes that density was not checked and that the SRAMs are black
boxes. Equivalence and the rtl check compare only with ``scan_en`` at 0, and
leave the 14 chain outputs out.

Failures
--------

``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``rtl``,
``macros``, ``power`` and ``ir`` stopped at the design description, which
names a file that is not in the work tree::

    FAIL  design       2 of 4 items passed, 0 s
            fail files: 1 named files do not exist: rtl/cells/clock_icg.sv
    ERROR macros       9 of 11 items passed, 47 s
            error model/RM_IHPSG13_1P_512x64_c2_bm_bist: the design's files: there is no file rtl/cells/clock_icg.sv

So the power of the workload and the static IR drop were not judged at all.

``sdc`` failed six items, because the sign-off configuration gives port
budgets only for the bank ports in ``full``::

    fail input_delay/full: bist_background[0], bist_background[1], bist_clear and 50 more: no [[timing.port]] gives input_ns (the SDC has [0, 4.348] ns against the mean clock arrival at slow_1p08V_125C); chain_in[0], chain_in[10], chain_in[11] and 11 more: no [[timing.port]] gives input_ns (the SDC has [0, 5.218] ns against the mean clock arrival at slow_1p08V_125C)

The other five items are ``output_delay/full`` and the input and output
delays of ``safe`` and ``shift``, where the bank ports have no entry either
(the SDC has 8.3 ns in ``safe`` and 16.3 ns in ``shift``).

The first run wrote no row to ``runs/signoff.csv``, so its ``record`` check
failed. This run wrote the row (``--record``), and the check then had nothing
to compare with.

Not run or not judged
---------------------

Power, IR drop, the testbench on RTL and netlists, coverage, mutants and the
RTL proof did not run, as above. Density fill is not part of the layout. The
skew across the tile, which needs the top, is not judged at this level.
