l2_bank: clock tree and the SRAM clock pins
============================================

The first clock tree of ``l2_bank`` (``make cts``) reached all 2,550 sinks
(2,545 scan flops and five SRAM clock pins) at fan-out 8 or less, with a
largest register slew of 85 ps. The tree builder put two of the SRAMs on
shorter branches than the stage-C registers that capture their data, and the
skew with OCV then rose above the 0.35 ns goal once the layout was routed and
extracted.

Cause
-----

``scripts/check_clock_tree.tcl`` on the routed layout of that run read the
SRAM clock pins against the mean of the 288 stage-C registers::

    SRAM g_data_sram[1].u_sram.u_macro/A_CLK: late arrival 1.194 ns, -0.251 ns from the stage-C mean
    SRAM g_data_sram[3].u_sram.u_macro/A_CLK: late arrival 1.215 ns, -0.230 ns from the stage-C mean
    worst pair u_misr.signature[1]$_DFF_PP0_/CLK late against g_data_sram[1].u_sram.u_macro/A_CLK early
    pass  insertion 1.510 ns, limit 2.700 ns
    pass  skew with OCV 0.384 ns, limit 0.500 ns
    FAIL  skew with OCV against the goal 0.384 ns, over the limit of 0.350 ns

The early pins of ``g_data_sram[1]`` and ``g_data_sram[3]`` set the skew. The
tree builder's own skew bound (0.25 ns) counts the registers and not the
SRAMs.

Fix
---

After the tree is built, ``cts.tcl`` compares each SRAM clock pin with the mean
late arrival of the stage-C registers at the slow corner and puts
``sg13g2_buf_1`` delay buffers (dont-touch) in front of the pin until it is
within 0.08 ns. Two buffers went in front of each of the two early SRAMs::

    g_data_sram[1].u_sram.u_macro/A_CLK: 2 delay buffers, -0.031 ns from the stage-C mean of 1.523 ns
    g_data_sram[3].u_sram.u_macro/A_CLK: 2 delay buffers, -0.017 ns from the stage-C mean of 1.523 ns

Results
-------

Both rows are from ``make check_clock`` on the final DEF with the flow's own
extraction (slow corner, 5% derates, pessimism on shared branches removed).

================================== ============== ==============
figure                             before         after
================================== ============== ==============
insertion, clk pin to latest sink  1.510 ns       1.505 ns
skew with OCV                      0.384 ns       0.210 ns
spread of late arrivals            0.430 ns       0.257 ns
earliest SRAM against stage C      -0.251 ns      -0.072 ns
================================== ============== ==============

Sign-off's clocks check passed on the layout after the fix (15 of 15 items,
``clock_skew_ns`` 0.118, ``port_skew_ns`` 0.075, clock slew 56 ps).

The check was also run on a copy of the clock-tree layout in which the
check-bit SRAM is clocked straight from the port (``make check_clock_case``).
It failed as it must, with 1.451 ns of skew against the 0.5 ns limit.

Not checked here: the skew across the tile, which needs the top's tree and a
flat timing run, and the clock at the fast corner, which the script does not
read.
