l2_data_tile: whole sign-off run on the routed tile
===================================================

The tile's layout of run 10 (partitions of 2,010 x 990.36 um with their own
input hold padding, built from commit ``865954b`` on the partition views of
commit ``65b446c``) was judged by ``signoff run signoff/l2_data_tile.toml -j 8
--record`` once the partition's own whole run had passed, so that the levels
check could read it. An earlier whole run on the same layout was stopped in
its DRC step, whose extra rules then held about 30 GB of memory beside the
partition's run. This run ended::

    PASS  lvs          10 of 10 items passed, 782 s
    PASS  drc          3 of 3 items passed, 2800 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS l2_data_tile: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures
-------

================================ ====================================
figure                           this run
================================ ====================================
setup, worst mode at slow        0.268 ns
hold, worst mode and corner      0.097 ns
clock latency and skew           3.562 ns, 0.090 ns
port skew                        0.065 ns
power (workload)                 123.0 mW
IR drop, tile share              1.26% (15.2 mV), limit 1.5%
cells of the top, placed         9029
wire length                      1239679 um
DRC                              0 markers, main deck and extra rules (2,800 s)
================================ ====================================

What failed or went unchecked
-----------------------------

Sign-off times the tile with the partition's Liberty views, so paths inside the
partitions are left to ``make flat_timing``, which reads both levels' final
netlists and sign-off's extractions and passes in every mode at slow and fast
(setup +0.174 ns in ``full`` at slow, hold +0.316 ns at slow and +0.065 ns at
fast). Power and IR drop at this level take each partition at the power of its
own run, which rests on its Liberty view. The crossing check does not search
shift mode, and equivalence compares only with ``scan_en`` at 0, so the chains
are checked by ``make scan_flush`` alone. Two mutants survive in this draw:
the scan codec's output gate, which no RTL run can show because the chains are
stitched only in layout, and the partition's ``pipeline_busy`` term, which
moves BIST takeover by a few cycles that the interface leaves open.
