L2 data-array tile: integration notes
=====================================

These notes are for the team that places the tile on the chip beside its L2
controller. The ports and their behaviour are specified in "L2 data-array
tile: interface", and the reasons behind the numbers below are in "L2
data-array tile: plan".

Outline and placement
---------------------

The tile is an L. Its bounding square is 4,294.08 um on a side, and the
northeast quarter (2,147.04 um square) is cut away for the L2 controller, so
the die is 13.83 mm2. The notch corner lies at (2,147.04, 2,147.04) um from the
tile origin, on the row and site grid. The tile may be placed in R0 or MX only:
the bank port order along the notch edges is written for these two.

================ ========================================= =====================
level            outline                                   placed as
================ ========================================= =====================
``l2_bank``      2,010.00 x 937.44 um, ports on east edge   ``u_bank0`` and ``u_bank1`` R0, ``u_bank2`` and ``u_bank3`` MXR90
``l2_data_tile`` L, 4,294.08 um bounding square             one instance
================ ========================================= =====================

Pins
----

Bank ports sit on the two notch edges, each facing its partition's pins, so a
controller wire runs straight across the notch. Banks 0 and 1 use the
vertical notch edge (Metal3), banks 2 and 3 the horizontal one (Metal2). Pins
are 0.8 um squares at a pitch of at least 1.05 um. ``l2_clk`` is at the notch
corner. Ring ports are on the west edge, and clocks, resets, test and scan
ports on the south edge.

The exact order, with each pin's edge, layer and position, is generated with
the floorplan as ``build/l2_data_tile/pin_order.csv`` and is part of the
hand-off (``make handoff``). The controller's pins should be placed in the same
order along its own edges.

Clocks
------

The controller must be clocked from ``l2_clk``, which is the tile's core
clock, split from the clock trunk at the notch corner together with the four
partition branches. Bank port budgets are 3.48 ns each way in ``full``
(8.0 ns in ``safe``, 16 ns in ``shift``), counted from ``l2_clk`` at the tile
pin. Bank outputs are constrained with a minimum output delay of -0.6 ns, which
covers the controller's own clock latency from its ``l2_clk`` pin plus its hold
time. A controller whose latency plus hold exceeds 0.6 ns at the fast corner
must pad its own inputs. Bank inputs may change 0 ns after the edge.

``pll_clk``, ``ref_clk``, ``ring_clk`` and ``shift_clk`` are independent. The
constraints of each mode (``constraints/l2_data_tile/``) define every clock
that can run in that mode and give each exception a written reason.

Power
-----

The tile's grid reaches TopMetal2, which carries power only. The chip's grid
should connect to the TopMetal2 straps of ``VDD`` and ``VSS``. The static drop
budget of 3% per rail is shared: 1.5% inside each partition and 1.5% in the
top, measured from the TopMetal2 straps. The partitions' SRAM array supply
(``VDDARRAY``) is joined to ``VDD`` inside the partition.

Resets and modes
----------------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and must be
held for at least 640 ns (16 ``ring_clk`` periods). A core reset drains
accepted reads before it resets the banks, so the controller sees every
accepted read answered. ``test_mode`` must be static in mission use and
changed only with the clocks stopped.

Hand-off views
--------------

``make handoff`` collects, from the latest build, into ``build/handoff/``
with a ``SHA256SUMS`` file:

================================ ==============================================
file                             content
================================ ==============================================
``l2_data_tile.gds``             the tile, with the partitions' and kit's layouts merged
``l2_data_tile.v``               the tile's final netlist (partitions as instances)
``l2_data_tile.spef``            the tile's parasitics, from the flow's extraction
``pin_order.csv``                the tile's pin order: edge, position, layer, coordinates
``l2_bank.lef``                  the partition abstract
``l2_bank_<corner>.lib``         the partition timing model for ``slow``, ``typ`` and ``fast``
``l2_bank.gds``                  the partition layout
``l2_bank.v``                    the partition's final netlist
``l2_bank.spef``                 the partition's parasitics, from the flow's extraction
``constraints/``                 the three-mode constraints of both levels
================================ ==============================================

The partition's timing models were each written in a session with only that
corner loaded, from constraints without a driving cell on the clock port.
