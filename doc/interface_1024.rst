L2 data-array tile, 1,024-row derivative: interface
===================================================

The 1,024-row derivative (release 3.0) is the tile of release 2.1.1 with
banks of twice the depth. Each bank holds 1,024 rows of 256 data bits with
SEC-DED, so the tile stores 128 KiB. The tile is ``l2_data_tile_1024`` and its
bank partition ``l2_bank_1024``. It runs ``pll_clk`` at 115 MHz (8.696 ns).

This document lists every port, register and timing that differs from
"L2 data-array tile: interface". Everything that it does not list is that
document's, exactly and cycle for cycle: clocks, resets, the ring and its
packets, the rate switch and the 3.9 ns bound on ``l2_clk``, scan test with
8 channels each way and 64 chains, the ECC code, the counters, the
backgrounds, the MISR, the fail log's depth of 6 entries, the read latency of
4 cycles, and what happens when requests meet on one row, one bank or one
register. A testbench or reference model for the derivative is the one for
the tile with ``ROWS`` = 1,024 and the widths below.

Ports
-----

Only the row port changes. Every other port keeps its name, width and timing.

=========================== ===== ===== ==========================================
port                        dir   width description
=========================== ===== ===== ==========================================
``bankN_req_row``           in    10    row, 0 to 1,023
=========================== ===== ===== ==========================================

A request with any row is accepted and served as in the tile. Two requests to
one row, a read after a write to the same row in the next cycle, and a mission
request that meets a BIST takeover behave as the tile's interface states,
because the row's width takes part in none of those rules.

Registers
---------

Two fields hold a row, and both grow to 10 bits in place. The bits above them
keep their meaning, so no other field moves.

================== ====== ================================================================
register           access fields
================== ====== ================================================================
``ERROR_ROW``      RO     ``[9:0]`` ROW, ``[16]`` CORRECTED, ``[17]`` UNCORRECTABLE
``LOG[e]``         RO     ``[9:0]`` row, ``[19:16]`` element index, for entry ``e`` (0 to 5)
================== ====== ================================================================

Bits 10 to 15 of both read 0. ``ERROR_ROW`` is still read as two 16-bit
halves, so ``ROW`` comes whole from the lower half. For example, a single-bit
error on a mission read of row 1,000 (``0x3E8``) leaves ``ERROR_ROW`` at
``0x0001_03E8``, and a failing BIST read of row 1,023 in element 5 fills a log
entry with ``0x0005_03FF``.

No register holds a March start or end row: an element always walks every
row. ``INJECT.FIRST`` and ``INJECT.SECOND`` are codeword bit indexes (0 to
287), not rows, and keep their 9 bits.

Memory BIST
-----------

An element walks all 1,024 rows, upward (0 to 1,023) or downward (1,023 to
0), one to four operations at each row as in the tile. The backgrounds use
``r[0]`` as before, so each background reads the same on the lower and upper
halves of a bank.

A program therefore takes twice the cycles. With ``T`` the edge at which the
last selected bank is taken and ``n`` the number of operations of an element,
every selected bank raises ``bankN_req_ready`` again exactly at edge
``T + 4 + D``, where ``D`` is the sum of ``1024*n + 7`` over elements 0 to
``LENGTH``. A bank that accepts reads at ``F-3`` and ``F`` is taken at
``F+6``, and a program of one element with one operation releases it at
``F+1041``. March C- (10 operations per row in six elements) on a bank with
no traffic takes ``4 + 10*1024 + 6*7`` = 10,286 cycles after the takeover.

Partition interface
-------------------

``l2_bank_1024`` has the ports of ``l2_bank`` with ``req_row`` 10 bits wide.
An element started at edge ``S`` with ``n`` operations per row drives the
macro pins at the ``1024*n`` edges from ``S+2`` to ``S+1+1024*n``, and
``bist_done`` is 1 from edge ``S+4+1024*n`` to the next edge. A request
accepted at any of the ``1024*n`` edges from ``S+1`` to ``S+1024*n`` is lost,
as in the tile, and the sequencer starts elements only on banks that BIST
owns, so no request is lost in the tile. ``cfg_rdata`` carries ``ROW`` and
the log rows in bits ``[9:0]`` of the lower half.

Scan
----

The chains keep their number and their split between the banks and the top.
Each bank has one more flop per row register (the pipeline's row stages,
the BIST generator, ``ERROR_ROW`` and the six log entries), so its chains are
longer than the tile's. Chain lengths are given in the derivative's plan.
