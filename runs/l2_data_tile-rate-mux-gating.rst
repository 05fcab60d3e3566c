l2_data_tile: rate mux leg gates timed
======================================

Every core flop's clock passes one of the rate mux's two leg gates
(``u_rate_mux.u_pll_gate``, a three-input clock AND, and
``u_rate_mux.u_ref_gate``, a two-input one). Each leg's enable changes on
that leg's falling edge, and only a clock gating check times that change
against the leg's next rising edge. Release 1.0 held both enables by case
values in every mode, so neither check was timed anywhere.

Change
------

The running leg's enable pin now loses its case value: ``full`` times the
``pll_clk`` leg's enable (gate pin ``B``) and ``safe`` the ``ref_clk`` leg's.
The idle leg keeps its case value, which is what picks the mode's leg. The
``pll_clk`` leg's allow pin (``C``) keeps its case value in every mode, since
the stop detector drives it from the ``ref_clk`` side and its check cannot be
timed within one clock. The testbench asserts its behaviour instead (run
record *l2_data_tile: PLL leg allow pin asserted*). ``shift`` is unchanged,
since the rate mux output is not used while the chains shift.

Sign-off's report
-----------------

From ``signoff run --only slack`` on the tile layout of release 1.0.1
(sign-off's extraction, slow with OCV, typical and fast):

========================= ====== ============ ================= ============== ==============
check                     mode   corner       slack ns          from           to
========================= ====== ============ ================= ============== ==============
gating setup              full   slow         +3.574            ``pll_enable`` ``u_pll_gate`` B
gating hold               full   slow         +0.416            ``pll_enable`` ``u_pll_gate`` B
gating setup              full   fast         +3.875            ``pll_enable`` ``u_pll_gate`` B
gating hold               full   fast         +0.143            ``pll_enable`` ``u_pll_gate`` B
gating setup              safe   slow         +8.920            ``ref_enable`` ``u_ref_gate`` B
gating hold               safe   slow         +0.376            ``ref_enable`` ``u_ref_gate`` B
gating setup              safe   fast         +9.204            ``ref_enable`` ``u_ref_gate`` B
gating hold               safe   fast         +0.125            ``ref_enable`` ``u_ref_gate`` B
========================= ====== ============ ================= ============== ==============

The setup checks run from the enable register's falling edge to the gate's
next rising edge, half a period of the leg's clock. The hold checks compare
the enable's change with the falling edge at the gate, and hold because the
enable register sits beside its gate and its clock is the gate's clock
through one inverter.

``make exception_endpoints`` no longer lists the two enable pins as hidden
within one clock and timed in no mode. It lists no such endpoint at all on
this layout.
