Start of the 1,024-row derivative
=================================

The first runs of release 3.0 took the derivative's RTL (the patch set of
commit ``770f8ac``) through synthesis at both levels and through placement and
the clock tree, at 8.696 ns with the scan flops, the clock gates, the 5% OCV
derates and the clock uncertainty in. The partition ran in the derivative's
build tree (``make d30_partition``), the top in a tree of its own on early
views of the partition written from its global route. Later commits changed
the flow and constraints as listed at the end, so the figures of this record
are the first runs' own and no commit rebuilds them exactly.

Cells at the first synthesis
----------------------------

=============================== ============ ================ ==================
level                           estimate     1.2 (512 rows)   3.0, first synthesis
=============================== ============ ================ ==================
``l2_bank_1024``, each           16,000       10,804           10,799
top's own                        14,000       4,608            4,619
=============================== ============ ================ ==================

The partition has 3,170 registers against 1.2's 3,147. The twelve more are the
row registers' tenth bits, and the standard cells take 239,528 um2 against
1.2's 238,060 um2. The macros take 1,195,967 um2. The top gains only the
delay cell of the ``pll_clk`` leg and the row ports' tenth bits. Both levels
stay well under the specification's estimates, as 1.2 did. The partition's
cells grow to 17,874 in layout (scan flops, hold padding of the bank inputs,
port buffers, repair and the tree), and the top's to 9,149 after its tree.

First placement
---------------

Setup is at slow with ideal clocks, before the tree. Hold was not yet repaired.

=============== =========== =========== ==================================================
level, mode     setup, ns   hold, ns    worst path
=============== =========== =========== ==================================================
partition full  +0.075      -0.212      ``g_data_sram[0]`` ``A_DOUT`` to ``stage_c_data``
partition safe  +5.600      -0.212
partition shift +13.000     -0.212
top full        -1.838      +0.195      ``u_bank0`` ``chain_out`` to ``scan_out`` (8.0 ns bound)
top safe        +0.410      +0.218
top shift       +0.755      +0.228
=============== =========== =========== ==================================================

The partition's worst paths are the SRAM reads into stage C: 7.74 ns from
``A_CLK`` to ``A_DOUT`` at slow with the derate, a repair buffer and the
stage-C test mux. Next come ``req_ready`` (+1.213 ns after the tree), the
reset recovery from ``rst_n`` (+1.182 ns, 2.44 ns from the pin to the farthest
reset pin) and stage C to stage D (+2.217 ns). The top's first setup figure
is the shift-mode scan output of bank 0 before setup repair, which 2.1's
first placement showed at -1.09 ns. The tree met it, with +0.323 ns in full.

Every ``A_DOUT`` pin of a 1,024-row macro gets a repair buffer, because the
macro's Liberty gives its output a capacitance limit of "6.4e-14", which the
timer reads as zero. The buffer costs about 0.1 ns of the read path. 1.2 and
2.1 show the same 256 listed pins.

What was changed
----------------

- **SRAM clock offset.** A latency target on the SRAM clock pins for the
  tree builder met the offset (-0.334 to -0.318 ns), but it did so by
  delaying the rest of the tree. Stage C came at 1.935 ns against 1.345 ns,
  and hold repair added 447 buffers, 285 of them on the bank data inputs.
  The tree is now built as usual, and a step after it moves each SRAM clock
  pin to an earlier tap and pads it with delay buffers. The record *SRAM
  clock offset of the derivative* gives the figures.
- **Bank port budget.** The partition's bank ports had 0.40 x 8.696 + 0.30 =
  3.778 ns, which sign-off's ``sdc`` check failed against its 3.78 ns. The
  constraints round the 40% up to 10 ps, as the tile's 3.48 ns is rounded.
- **Reset share.** ``rst_n`` had the service inputs' 50% of the period, and
  the tree stage read 2.42 ns from the pin to the farthest reset pin. It now
  has an outside delay of the period less the setup uncertainty and the
  partition's 2.0 ns share, and repair brought the path to 1.15 ns (1.36 ns
  with the recovery time).
- **View arcs.** Tree-stage views failed the view arc check on two shift-mode
  transition tables. The model writer drops breakpoints that lie on a
  straight line, so one table had six load points in one view and seven in
  the other, and the check compared bare value lists. It also keyed arcs
  without their ``sdf_cond``, so 1,200 of 3,744 tables were never compared.
  The derivative's copy of the check compares tables at every breakpoint of
  either and keys conditions. The 1.x and 2.x copy of the check still has
  both faults (listed in the README).
- **The ``pll_clk`` port net.** The top's tree is kept off the port net, so
  the stop latch and the leg's delay cell stay on it, and the latch's path to
  the allow pin is kept out of hold repair, which had padded it and widened
  the stop window to 0.414 ns at slow (record *Stop latch of the derivative*).
