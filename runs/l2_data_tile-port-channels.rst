l2_data_tile: port buffers in the notch channels
=================================================

The first top layout with the partition's routed views (``make final`` with
the floorplan as first written) had no cells in the four port channels. Every
bank port ran from its notch pin straight across the 20 um channel into the
partition pin. Sign-off's electrical check refused it, and the routed layout
also broke the antenna rule on two nets and missed hold on every bank input.

Cause
-----

``signoff run --only slack,electrical,clocks,placement,routing`` on that
layout::

    fail port_buffers: 2146 ports meet logic with no buffer or pad between: bank0_req_data[0], ...
    fail hold/full/slow_1p08V_125C: -0.95697 ns (at least 0), bank1_req_data[110] to u_bank1/req_data[110]; 1068 of 3201 endpoints miss
    fail hold/full/fast_1p32V_m40C: -0.44732 ns (at least 0), bank1_req_data[110] to u_bank1/req_data[110]; 1068 of 3201 endpoints miss

and the router's antenna check after detailed routing::

    Net: bank0_req_data[33]  Pin: u_bank0/req_data[33]  Layer: Metal3
      Cumulative area ratio:  223.31  Required ratio:  200.00 (Cumulative area) (VIOLATED)

The partition's abstract gives ``req_data[33]`` a cumulative ratio of 195 on
Metal3 already, so any top wire on that net breaks the rule, and with no rows
in the channel the repair had nowhere to put a diode. The hold misses are the
bank inputs alone: the partition's Liberty asks for 0.55 to 1.09 ns of hold at
its data pins at slow, and the controller's data changes right at the edge of
``l2_clk``, which arrives with the partition pins.

Fix
---

The core now reaches the notch edges, the port channels keep their rows (with
a 2 um keep-out at the partitions), and one TopMetal1 supply pair is placed
inside the channel of banks 0 and 1 so that its short rows are powered.
Placement puts an ``sg13g2_buf_2`` on every port (``buffer_ports``, and
``insert_buffer`` on ``shift_clk``, which full mode holds at 0). The buffer
drives the partition pin from 10 um away, so the two antenna nets are clean.

A second try also padded the bank inputs for hold in the channels. Repair met
hold at the clock-tree estimate with 2,238 delay cells, but the channels then
held 1,000 cells each along the 560 um of pins, and global routing overflowed
along them::

    [INFO GRT-9038] Overflow: 18895 tracks on 11388 gcell edges, 9751 edges short of tracks.

against 1 track on 1 gcell edge without the padding. The padding was taken
out again: the port buffers and their nets are held (dont-touch) from the clock
tree on, and the input hold is left to the partition, as the plan foresees.

Results
-------

Sign-off ``--only slack,electrical,clocks,placement,routing`` before and after,
both on the full flow from synthesis.

============================== ================ =================
figure                         no channel cells port buffers
============================== ================ =================
ports without a buffer         2146             0
antenna violations (router)    2                0
global-route overflow          1 track          1 track
hold, full, slow               -0.957 ns        -0.652 ns
hold, full, fast               -0.447 ns        -0.362 ns
hold misses, full, slow        1068             1042 (bank inputs)
setup, worst of all modes      0.13 ns          0.139 ns
============================== ================ =================

What failed or went unchecked
-----------------------------

Hold still fails on the bank inputs in every mode and corner, by 0.65 ns at
slow and 0.36 ns at fast. It needs about 1 ns of padding inside the partition
at slow, which its own budget does not carry yet. The router's own checker
counts 2,133 shorts between the notch pins and the die's notch, which it takes
as an obstruction; sign-off's routing check reads the same layout clean (6 of
6 items).
