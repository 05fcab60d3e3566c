l2_data_tile: global-route overflow under bank 2
================================================

Every tile run up to run 12 ended global routing with one gcell edge one
track over its capacity, and detailed routing cleared it each time. Run 13
finds the cause and removes it. The router's last iterations on the layout
of commit ``5688811``::

    [INFO GRT-0102] Start extra iteration 15/50
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2709.0, 100.8) (2734.2, 126.0) um: 86% of what detailed routing can fill

The congestion report puts it at (2727.9, 100.8) to (2734.2, 107.1) um, with
six nets for five tracks (capacity 5, usage 6). That gcell lies in the south
strip right under bank 2's service edge (bank 2 starts at y = 117.04 um), by
its ``cfg_rdata`` and ``chain_in`` pins. The nets are ``u_bank2/cfg_rdata[8]``
into the configuration read mux, two mux select nets, a repair buffer chain
and ``u_bank2/chain_in[5]`` and ``[9]``. The placer had gathered the read
mux's ``a22oi`` gates, repair buffers and the antenna diodes of the partition
pins against those pins: 53 cells in the 50 um from x = 2,700 um, against 6
to 20 in every other 50 um of the strip. Their pins took the vertical tracks
that the partition pins need for access.

The placement now puts a partial blockage of 35% density on a 25.2 um band
along each partition's service edge (west for banks 0 and 1, south for
banks 2 and 3), so that these cells spread along the strip and away from the
pin wall. Nothing else changed.

================================== ============ ============
figure                             run 12       run 13
================================== ============ ============
global-route overflow              1 track      0
extra iterations of the router     15           2
tightest gcell                     86%          77%
setup, full at slow (flow), ns     +0.288       +0.280
hold, worst corner (flow), ns      +0.101       +0.108
router markers after routing       2,133        2,133
================================== ============ ============

Figures are the flow's own (global-route and final timing logs). The timing
at placement, before the tree, read -0.439 ns on a ``core_rst_n`` recovery
path through the reset tree, which the repair after the tree closes as in
the runs before.

Sign-off's whole run of run 13 (``signoff run signoff/l2_data_tile.toml -j 8
--record`` on commit ``1ca2465``, with the locked limits beside the project)
passed, after the partition's whole run on the same commit::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        72 of 72 items passed, 189 s
    PASS  ir           2 of 2 items passed, 400 s
    PASS  drc          3 of 3 items passed, 2602 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=1.8439e+07 ... power_mw=123.27 period_ns=8.696 setup_slack_ns=0.25984 hold_slack_ns=0.10724
    SIGNOFF PASS l2_data_tile: 30 passed; not applicable: frozen, rebuilt, faults, record

Its setup is +0.260 ns (full, slow), hold +0.107 ns (fast), IR drop 1.29%
(15.4 mV) and DRC 0. ``runs/signoff.csv`` holds the figures of this run and of
the partition's run before it.
