l2_data_tile: flat timing of the tile
======================================

Sign-off times the top with the partition's Liberty views. ``make flat_timing``
reads both levels' final netlists and sign-off's extractions instead, the
partition's once for each of ``u_bank0`` to ``u_bank3``, and times the flat
tile in every mode at slow and fast with the constraints' 5% derates. On the
first layout with the partition at ``FAIL_LOG_DEPTH`` 6 it found two setup
misses that the hierarchical timing passes.

Cause
-----

::

    FAIL  setup full slow: worst -0.306 ns, total -4.424 ns, 25 endpoints miss (u_bank3 23, top 2),
          worst from core_rst_n to u_bank3/u_misr.signature[58]$_DFF_PP0_/RESET_B

The 8 ns bound on the reset inputs runs through the partition's own reset
tree. The top's share up to ``u_bank3/rst_n`` was 5.37 ns, through four
``sg13g2_buf_1`` that repair had strung along 2 mm of wire, and the partition
added 2.6 ns and 0.33 ns of recovery. At the top, the partition's view gives
``rst_n`` 1.76 ns of setup, which counts its clock latency against the data
where the bound ignores clock latency, so the top's share looked 1.7 ns clear.

The two top endpoints were ``bank3_rsp_corrected[3]`` and
``bank0_rsp_corrected[3]``, 4 ps and 1 ps short of the 3.48 ns budget. Inside
the partition that output passes three ``sg13g2_dlygate4sd3_1`` of its own hold
padding (2.3 ns at slow), and its view reads the path some 0.15 ns faster.

Fix
---

Repair holds the top's share from ``core_rst_n`` and ``ring_rst_n`` to the
partition ``rst_n`` pins to 6 ns (``reset_pin_bound``), in every mode, in the
clock-tree and global-route sessions only. The constraints keep 8 ns, which
flat timing reads. The output port buffers are ``sg13g2_buf_4`` and keep their
size through repair.

Results
-------

``make flat_timing``, full mode, slow. The last column is the top rebuilt on
the partition's final views (``FAIL_LOG_DEPTH`` 6, 990.36 um high), which pad
the bank inputs for hold themselves and no longer pass ``rsp_corrected[3]``
through three delay cells.

================================ =============== =============== ===============
figure                           before          after           final partition
================================ =============== =============== ===============
reset into a partition           -0.306 ns       met             met
bank0/3 rsp_corrected[3]         -0.004 ns       -0.002 ns       met
setup misses, full slow          25              1               0
worst setup, full slow           -0.306 ns       -0.002 ns       0.174 ns
worst hold, full slow / fast     -0.74 / -0.39   -0.74 / -0.39   0.316 / 0.065 ns
================================ =============== =============== ===============

On the final pair every mode passes at slow and fast: setup 0.174, 1.357 and
1.828 ns at slow in full, safe and shift, hold 0.316 ns at slow and 0.065 ns
at fast.

What failed or went unchecked
-----------------------------

Flat timing reads sign-off's own extraction of both levels (max RC at slow,
min at fast). It is only as current as the partition run that wrote the
partition's netlist and extraction, which must match the views that the top
was built with, since a mismatched pair links and times without complaint. The
reader of a partition extraction sums some entries that the file holds twice
for one net (a warning), and those nets were not examined further.
