SRAM clock offset of the derivative
===================================

The 1,024-row macros need about 0.86 ns more from clock to read data than the
512-row ones (7.35 ns at slow at a 0.107 ns clock slew and 10 fF). With the
SRAM clock pins balanced to their stage-C registers, as 1.x and 2.x built
them, the read path of the derivative's partition reads -0.043 ns at slow.
So the SRAM clock pins are placed 0.30 ns early against the mean arrival of
the stage-C registers at slow, within +-0.08 ns. The figures below are from
the partition of commit ``24ccd1e`` (``make d30_partition``, rebuilt byte for
byte in a clean checkout) and its sign-off, which gave SIGNOFF PASS.

How the offset is built
-----------------------

The tree builder could meet a latency target on the SRAM pins, but only by
delaying everything else: the stage-C mean came at 1.935 ns instead of
1.345 ns, and hold repair added 447 buffers to the bank inputs. So the tree
is built as usual, and a step after it aims each SRAM clock pin. It tries the
pin on its own tree net and on each of up to four tree nets above, with none,
one or two delay buffers (the last one ``sg13g2_buf_1``, ``buf_4`` or
``buf_16``), and keeps the choice nearest the target. It acts on pins more
than 0.02 ns off, removes tree cells that a moved pin leaves without a load,
and runs again after repair and legalization. The first version moved a pin
one level or one buffer at a time (0.1 to 0.15 ns a step), went back and
forth around the target and left ``g_data_sram[3]`` at -0.223 ns, 3 ps inside
the band. Aiming again on the global route's estimates was tried and dropped,
because moving pins onto upper tree nets shifted the stage-C mean by 0.1 ns
between rounds and left one pin at -0.439 ns.

The constraints give the SRAM pins no latency. The offset is the tree's own.

Figures
-------

================================================== ====================== ======================
figure, final partition                            slow                   fast
================================================== ====================== ======================
SRAM clock pins against the stage-C mean (flow)    -0.359 to -0.282 ns    -0.165 to -0.124 ns
read path, ``A_CLK`` to stage C (flow)             +0.283 ns
the same on a tree with the pins balanced          -0.043 ns (tree)
worst setup in ``full`` (sign-off), the read path  +0.274 ns
hold from ``A_CLK`` into stage C                                          2.42 ns
``A_DIN`` setup after the tree / hold (flow)       2.025 ns               0.157 ns
``A_ADDR`` setup after the tree / hold (flow)      3.952 ns               0.174 ns
skew with OCV, registers / with the SRAM pins      0.229 / 0.478 ns
insertion, ``make d30_check_clock``                1.704 ns (limit 2.7)
================================================== ====================== ======================

The offset is about 0.43 of itself at fast, as the plan expected. The SRAM
inputs pay for it in setup, which they have, and their hold padding shrinks.
Stage C keeps 2.42 ns of hold at fast, a little under the plan's estimate of
2.5 ns. Counted with the SRAM pins, the partition's skew is 0.478 ns, under
the 0.5 ns limit even by 1.x's count. The registers' figure is the one the
target counts.

The project's check (``make d30_sram_offset`` on the final partition with its
extraction) passes. It fails, as it must, on a copy with the check-bit SRAM
hung on its nearest stage-C register's clock net (-0.003 ns), on a report with
a line it cannot read and on a missing report (``make d30_sram_offset_case``).

Not checked
-----------

The offset is measured on the flow's extraction, which sign-off does not
judge. Its effect on the tile's skew (0.7 ns, counting registers) and on flat
timing is the tile's to show.
