l2_bank: SRAM clock plan of the 125 MHz grade
=============================================

The partition's flow balances the five SRAM clock pins to the mean of the
stage-C registers within 0.08 ns. We checked whether the grade's 8.0 ns
period asks for the SRAM pins to go early. The figures come from the grade's
partition (``build/g125/work/l2_bank/final``) with sign-off's extraction
(``build/signoff/l2_bank_125/parasitics``, one file a corner) and from the
kit's Liberty views, by ``make g125_sram_clock`` and its case.

Library
-------

Ranges over the whole slew and load (or slew and slew) tables, in ns.

============================= ================= =================
figure                        slow              fast
============================= ================= =================
512x64 ``A_DOUT`` from A_CLK  6.307 to 6.725    2.316 to 2.477
512x32 ``A_DOUT`` from A_CLK  6.272 to 6.688    2.303 to 2.464
``A_MEN`` setup / hold        -0.210 to 0.974 / -0.167 to 0.505 /
                              -0.163 to 0.907   -0.136 to 0.482
``A_WEN`` setup / hold        -0.222 to 0.970 / -0.167 to 0.501 /
                              -0.167 to 0.911   -0.136 to 0.482
``A_REN`` setup / hold        -0.612 to 0.646 / -0.303 to 0.380 /
                              -0.124 to 0.939   -0.124 to 0.493
``A_ADDR`` setup / hold       -1.268 to -0.073/ -0.538 to 0.115 /
                              0.173 to 1.380    -0.011 to 0.642
``A_DIN``, ``A_BM`` setup     -1.102 to -0.308  -0.373 to 0.061
``A_DIN``, ``A_BM`` hold      0.326 to 1.218    0.041 to 0.479
============================= ================= =================

The input checks are the same for both macros except ``A_DIN`` and ``A_BM``
(the lower figures above are the 512x32's).

Layout
------

================================================ ================ ================
figure                                           slow             fast
================================================ ================ ================
SRAM A_CLK against the stage-C mean              -0.076 to +0.018 -0.026 to +0.011
read path slack, A_CLK to ``stage_c_*``          +0.100           +4.920
clock to A_DOUT on that path                     6.774            2.481
setup slack ``A_MEN`` / ``A_WEN`` / ``A_REN``    4.232 / 3.508 /  6.462 / 6.159 /
                                                 3.994            6.329
setup slack ``A_ADDR`` / ``A_DIN``               4.574 / 1.998    6.548 / 5.648
hold slack ``A_MEN`` / ``A_WEN`` / ``A_REN``     0.769 / 0.894 /  0.215 / 0.265 /
                                                 0.677            0.193
hold slack ``A_ADDR`` / ``A_DIN``                0.547 / 0.458    0.165 / 0.142
``A_BM``                                         tied             tied
================================================ ================ ================

The clock tree check at slow reads the stage-C registers at 1.448 to 1.547 ns
(mean 1.513 ns), the SRAM pins at 1.437 to 1.531 ns, insertion 1.584 ns and
skew with OCV 0.248 ns with the SRAM pins counted. That is within the
partition's goal of 0.35 ns and limit of 0.5 ns, and within the tile's 0.7 ns.

Verdict
-------

The read path has +0.100 ns of slack at slow with the SRAM pins balanced to
the stage-C mean, so we recommend keeping the 0.08 ns tolerance. Moving the
SRAM pins early by x would add x to the read path and take x from the setup at
the SRAM inputs, whose least slack is 1.998 ns (``A_DIN``) and 3.508 ns at the
enables, and would give back x of hold. It would also add up to x to the skew,
which has 0.10 ns left to the goal. An early shift is worth making only if the
read path loses its margin, for example with another extraction.

Not run
-------

Only the full mode was read. The read path margin is small enough that it
should be read again on any new extraction of the partition.
