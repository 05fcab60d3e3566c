Release 3.0: the clean-checkout sign-off run
============================================

Release 3.0 is the 1,024-row derivative of the tile at 115 MHz, with the
reset and scan enable mend in its RTL (run record *Reset domains and the scan
enable*). ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
commit ``33db520``, beside the locked limits, staged the derivative's sources
in ``build/d30``, laid out the partition from synthesis and signed it off
whole, ran the partition's checks, laid out the top from synthesis on the
partition's views and signed it off whole, and ran the derivative's checks
and tests on those layouts and that RTL. It took 5,121 s. The step lines and
the sign-off verdicts as the run printed them (the FAIL lines under a passing
step, which are its cases and must fail, are left out here)::

    pass  partition layout (79 s)
    pass  partition sign-off (585 s)
            SIGNOFF PASS l2_bank_1024: 30 passed; not applicable: frozen, rebuilt, levels, faults
    pass  partition checks (55 s)
    pass  tile layout (101 s)
    pass  tile sign-off (3653 s)
            SIGNOFF PASS l2_data_tile_1024: 31 passed; not applicable: frozen, rebuilt, faults
    pass  tile checks (71 s)
    pass  stop latch window (21 s)
    pass  layout checks (70 s)
    pass  runt timing simulation (178 s)
    pass  RTL tests (186 s)
    pass  hand-off views (122 s)
    pass  3.0 digest (0 s)
    12 passed, 0 failed

``lock``, ``goals`` and ``record`` were judged at both levels, and ``levels``
at the tile, which read the partition's run in the same build. The step
*layout checks* holds the scan enable gate check with its case, and *RTL
tests* the tile bench's 17 runs (``scan_en_mission`` and ``ring_reset_cut``
among them), the mended faults put back, and the reset crossing check with
its case. The digest of both levels' final database and GDS is
``runs/release-3.0.sha256``, written by the step *3.0 digest*; it equals the
working build's, whose figures the run record of the mend and the README give.
The partition's database and GDS are byte for byte those of ``a9b4f6e``.

Sign-off's figures, as the run printed them::

    l2_bank_1024: synth_cells=10794 die_area_um2=2.5757e+06 cell_area_um2=3.5851e+05
        wire_length_um=1.861e+06 power_mw=33.878 setup_slack_ns=0.27386 hold_slack_ns=0.14152
    l2_data_tile_1024: synth_cells=4545 die_area_um2=2.2829e+07 cell_area_um2=1.4345e+05
        wire_length_um=1.321e+06 power_mw=142.01 setup_slack_ns=1.7309 hold_slack_ns=0.025072
        timed_endpoints=15182 exceptions=40 excepted_endpoints=5214

The rehearsal of ``1d26665`` (``release-3.0-rehearsal.rst``) ran the same
steps before the mend. ``make signoff_2_1_1`` was not run in this checkout.
