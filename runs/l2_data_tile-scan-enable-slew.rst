l2_data_tile: slew on the scan_en tree
======================================

Run 11 rebuilt the tile after the change to the ``CAPTURE`` reset (commit
``0c7a66f``). Sign-off's electrical check (``signoff run
signoff/l2_data_tile.toml --only slack,electrical``) then failed on slew in
every mode at slow, on seven pins of one scan_en branch::

    FAIL  electrical   25 of 28 items passed, 56 s
            fail slew/full/slow_1p08V_125C: 7 pins over; worst rebuffer2381/A 2.602 ns (at most 2.507),
            partition_diode_260/A 2.57 ns (at most 2.507)

The branch is one net from a ``sg13g2_buf_1`` left by setup repair, 1.8 mm
long, with 0.39 pF on it, into ``u_bank2/scan_en`` and three scan enables of
the top. The flow's final timing reported no slew at all there. ``scan_en``
is held by case analysis in every mode, so timing propagates no slew through
its tree and the design repair never sees it. With the case value lifted, the
same database read 2.47 ns at the buffer's load and 0.40 pF against its
0.30 pF limit. The earlier layouts passed only because no repair had put a
small buffer on that branch.

A first try added a design repair with 10% margin after the timing repair at
global route. It changed nothing on the branch (2.874 ns at sign-off, the new
placement being slightly worse), which confirmed the cause. The last design
repair at global route now lifts the case value on ``scan_en`` in each mode,
repairs with 10% margin on slew and capacitance, and puts the values back.
It found one slew and two capacitance violations and added 14 buffers.

================================ ============ ============ ============
figure                           run 10       run 11       run 11b
================================ ============ ============ ============
electrical, pins over slew       0            7            0
worst slew on the branch, ns     (passed)     2.874        (passed)
setup, worst mode at slow, ns    +0.268       +0.262       +0.265
hold, worst mode and corner, ns  +0.097       +0.111       +0.111
================================ ============ ============ ============

Figures are sign-off's (``--only slack,electrical``). Run 10 is the layout of
commit ``865954b``. The partition holds ``scan_en`` the same way, and its
sign-off electrical check passed with its own tree, so its flow was left as
it is.
