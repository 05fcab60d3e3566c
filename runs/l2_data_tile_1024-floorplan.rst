Tile floorplan and bank ports of the derivative
===============================================

The derivative's top, ``l2_data_tile_1024``, keeps 1.2's arrangement at the
larger size: a bounding square of 4,777.92 um less the 2,630.88 um notch,
banks 0 and 1 stacked in the north-west quarter (R0) with their port edges on
the vertical notch edge, banks 2 and 3 side by side in the south-east quarter
(MXR90) with their port edges on the horizontal one, and the top logic in the
south-west quarter. The figures come from the final layout that commit
``a9b4f6e`` builds (``make d30_tile_gds``), its sign-off
(``signoff run signoff/l2_data_tile_1024.toml``, SIGNOFF PASS with 30 checks)
and the tile's checks (``make d30_tile_checks``) on sign-off's extraction.

Outline
-------

The floorplan builds the L from two sizes, the quarter's 2,147.04 um across
and the notch's 2,630.88 um, and stops if they do not give the plan's
square. 1.2's script took the quarters as squares of the partition's width,
which the taller partition breaks. The grid, the tree and the strips took the
notch corner from bank 1's lower edge, which is now 20 um above it, so they
read the corner from the die's outline instead.

======================================= ========================= =========================
figure                                  plan                      layout
======================================= ========================= =========================
bounding square                         4,777.92 um, 22,828,520   22,828,520 um2 (goal
                                        um2                       22,829,000)
L                                       15.91 mm2                 15,906,990 um2
bank 1 / bank 0, y (banks 2 / 3, x)     2,167.04 to 3,448.46 /    as planned
                                        3,468.46 to 4,749.88 um
gaps between partitions and to notch    20 um                     20 um (limit 30)
service strips, west and south          117.04 um                 117.04 um
bank pins on each notch edge            1,068                     1,068, and ``l2_clk`` at
                                                                  the corner
notch channel stubs joined to straps    as 2.1                    42
======================================= ========================= =========================

The top's own cells after layout are 9,340 (3,646 logic, 1,005 flops and
latches, 2,174 port buffers, 1,582 repair buffers, 254 hold buffers, 213
clock tree cells, 361 antenna diodes and 105 spares with their ties), 2.8% of
the rows beside the partitions. Global route had no overflow at 4.83% of the
tracks, and the service strips carried 32 to 33% of theirs. The router left
no marker that sign-off's routing check counts.

Bank ports
----------

Every bank port crosses the 20 um gap between its partition pin and its tile
pin through one port buffer. The tile's budget is 3.48 ns at the pin in
``full``, and the partition's 3.78 ns at its own pin.

======================================= ============= ============= ============= =============
``full``, worst per bank, ns            u_bank0       u_bank1       u_bank2       u_bank3
======================================= ============= ============= ============= =============
inputs, setup at slow                   +1.797        +1.815        +1.811        +1.774
outputs, setup at slow                  +1.837        +1.818        +1.818        +1.861
inputs, hold at fast                    +0.528        +0.548        (as bank 1)   (as bank 1)
outputs, hold at fast                   +0.319        +0.301        (as bank 1)   (as bank 1)
======================================= ============= ============= ============= =============

The worst input is ``bankN_req_write`` and the worst output ``bankN_req_ready``
in every bank. ``safe`` keeps +6.7 ns or more and ``shift`` +18 ns. The bank
ports are far from binding. The tile's worst setup in ``full`` is +1.49 ns
with the partitions by their views, and flat timing across the hierarchy
reads +0.274 ns, which is the partition's SRAM read path.

Service strips and resets
-------------------------

The service wires to banks 0 and 3 run up to 5.4 mm. The worst of them in
``full`` is bank 0's ``chain_out`` to ``scan_out`` at +1.595 ns at slow (5.2 mm),
and their hold at fast is +0.523 ns or more. The reset inputs' 8.0 ns bound
is split at the partition pins, 6.0 ns for the top and 2.0 ns for the
partition, and flat timing checks both shares and the whole:

======================================= ============= ============= ============= =============
reset, ``full`` at slow, ns             u_bank0       u_bank1       u_bank2       u_bank3
======================================= ============= ============= ============= =============
top's share, port to ``rst_n``          3.407         2.662         2.676         3.584
partition's share, recovery included    1.637         1.704         1.631         1.726
whole, against 8.0                      4.980         4.281         4.258         5.213
======================================= ============= ============= ============= =============

Its case loads bank 3's reset tree with 5 pF, and the check fails on the
partition's share (3.52 ns) while the whole (6.49 ns) is still under 8.0 ns.

Clocks
------

========================================================= ==================== =============
figure                                                    layout               limit
========================================================= ==================== =============
insertion across the tile, ``pll_clk`` / ``ref_clk`` leg  4.479 / 4.153 ns     5.1 ns
insertion within a partition, in the tile                 1.715 to 1.721 ns    2.7 ns
skew across the tile, registers                           0.520 ns             0.7 ns
the same counting the 20 SRAM clock pins                  0.793 ns             (given beside)
skew between banks 0 and 3, registers (with SRAM pins)    0.341 (0.630) ns     0.7 ns
skew within each partition, registers (with SRAM pins)    0.291 (0.580) ns     0.5 ns
partition clock pins and ``l2_clk``                       within 0.086 ns      0.1 ns
========================================================= ==================== =============

The partition view's earliest clock path is an SRAM clock pin, which stands
0.30 ns early by design. The top's tree first aimed its own registers at the
view's earliest arrival and so came about 0.2 ns early, and the flat skew
across the tile read 0.725 ns. The aim now starts the window the partition's
SRAM offset later, which gave 0.514 ns on that layout and cut the insertion
by 0.21 ns. The insertion from ``pll_clk`` is 0.56 ns above 1.2's, from the
longer branches to banks 0 and 3 and the leg's delay.

IR drop and power
-----------------

Fed at the outline, at the 317 strap ends of the west and south edges that
the layout gives (``make d30_tile_ir_sources`` compares the table with the
layout), the top's share of the drop is 0.98% (11.7 mV) against its 1.5%.
1.2's top read 1.34% fed along every strap, and 2.1's 0.63% at the outline
of a smaller square. The tile draws 142.6 mW on the workload at typical,
135.5 mW of it in the partitions.

Not checked
-----------

The stricter antenna deck was not run. The hand-off set's read-back and the
spare reach check ran on this layout after the record's figures and pass
(``make d30_handoff_check``, ``make d30_spare_reach``): every spare group is
within its reach, the scan codec's at 338.6 to 370.8 um against 500 um.
