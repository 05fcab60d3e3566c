l2_data_tile: shift mode at sign-off
=====================================

The flow first repaired timing with the full-mode constraints alone. Sign-off
times every mode, and in shift mode three failures showed that full mode did
not stand for the others.

Cause
-----

``signoff run --only slack,...`` on the first routed layout::

    fail gating_setup/shift/slow_1p08V_125C: -0.55778 ns (at least 0), u_rate_mux.pll_allowed$_DFFE_PP_/Q to u_rate_mux.u_pll_gate.u_cell/C
    fail gating_hold/shift/slow_1p08V_125C: -4.1716 ns (at least 0), u_rate_mux.pll_allowed$_DFFE_PP_/Q to u_rate_mux.u_pll_gate.u_cell/C
    fail output_setup/shift/slow_1p08V_125C: -13.847 ns (at least 0), u_request_fifo.memory[8][5]$_DFFE_PP_/Q to scan_out[7]

- Shift mode held no leg of the rate mux, so ``pll_allowed``, a ``ref_clk``
  register, was timed as a clock gate of ``pll_clk``. The rate mux's output is
  not used while the chains shift.
- The request FIFO's storage exception (8 ns from the entries to the core
  clock) also caught the shift path from the last entry of chain 63 through
  the compactor to ``scan_out[7]``, whose output delay then counted against
  8 ns.

After both were mended in the constraints, the next layout showed::

    fail output_hold/shift/slow_1p08V_125C: -0.95573 ns (at least 0), u_ring_node.ring_out_valid$_DFF_PN0_/Q to scan_out[7]

Chain 63 runs on the ring side's tree, which is about 2 ns shorter than the
core tree that the scan ports count from, and no repair had seen shift mode.

Fix
---

- ``tile.sdc``: shift mode holds the rate mux legs as full mode does, each line
  with its reason. The request FIFO exception names the core registers that
  read the entries (``all_registers -clock``) instead of the core clock, so
  ports keep their budgets.
- The clock-tree and global-route stages read all three modes and time each at
  slow and fast (six scenes), so repair pads the shift path to ``scan_out[7]``.
  A mode's scenes are made before its constraints are read: read the other way
  round, ``at_mean_arrival`` found no registers of that mode's clocks and left
  the scan and ring port delays without a reference pin, and the flow then saw
  ``scan_out[7]`` 2.4 ns clear of hold where sign-off saw it 0.94 ns short.

Results
-------

========================================== =========== ===========
shift mode, slow, sign-off                 before      after
========================================== =========== ===========
gating setup, rate mux pll gate            -0.558 ns   not timed
gating hold, rate mux pll gate             -4.172 ns   not timed
output setup, scan_out[7]                  -13.847 ns  met
output hold, scan_out[7]                   -0.956 ns   met
hold, worst (bank inputs)                  -0.957 ns   -0.652 ns
========================================== =========== ===========

What failed or went unchecked
-----------------------------

The hold misses left in shift mode after the fix were the bank inputs, as in
the other modes (see *l2_data_tile: port buffers in the notch channels*). On
the top rebuilt with the partition's final views they are met, and sign-off's
slack check passes all 69 items. Shift mode itself was not searched by the
crossing check, which leaves scan paths out.
