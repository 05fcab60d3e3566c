l2_data_tile: ring-side crossings in shift mode
===============================================

The endpoint listing of every exception (``make exception_endpoints``) failed
on the layouts of run 13. In ``shift`` the ring side runs on ``shift_clk``
through its test clock mux and the core on ``shift_clk_core``, which is the
same clock, yet the bounds and hold false paths of the ring FIFO pointers,
the FIFO entries and the core-ready flag applied there as in mission use::

    tile shift tile.sdc:153: set_max_delay hides paths within one clock, max shift_clk to shift_clk (12) ...
    tile shift: 831 of 5072 timed endpoints under a path exception, 1662 summed over the lines

They hid setup and hold checks at 100 endpoints, all D pins of scan flops,
with no proof. The same listing found that the ``scan_out`` bound and hold
false path matched nothing in ``safe``, where ``test_mode`` holds the
compactor outputs low.

Run 14 applies the ring-side crossing exceptions in ``full`` and ``safe``
only and the ``scan_out`` lines in ``full`` only, so ``shift`` times those
paths as ordinary paths of ``shift_clk``. The flow's repair then padded their
hold, which raised the top's hold buffers from 16 to 211.

=========================================== ============ ============
figure                                      run 13       run 14
=========================================== ============ ============
tile endpoints under a path exception       2,083        1,987
hidden within one clock, without a proof    100          0
setup, full at slow (sign-off), ns          +0.260       +0.260
hold, worst mode and corner (sign-off), ns  +0.107       +0.070
hold, shift at fast (sign-off), ns          +0.107       +0.070
tile skew (``make clock_skew``), ns         -            0.683
global-route overflow                       0            0
top's own placed cells                      9,209        9,418
=========================================== ============ ============

The worst hold is now in ``shift`` at fast, against +0.075 ns in ``full``.
The tile skew of run 14 is 0.683 ns against the limit of 0.7 ns, with the
ring side's early arrivals at 3.257 ns; it was not read on run 13. The
release's whole tile run (``make signoff SIGNOFF_ARGS=--release`` on commit
``0e9c03a``) passed every check but record, which failed on the excepted
endpoints (5,402 against the 5,594 recorded on run 13). The tile's figures
were recorded again on the same layout, and the release was run again.
