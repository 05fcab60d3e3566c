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

and the antenna check after detailed routing found ``bank0_req_data[33]`` and
``bank1_req_data[33]`` at a cumulative Metal3 area ratio of 223.3 at the
partition pin, against 200. The partition's abstract gives ``req_data[33]`` a cumulative ratio of 195 on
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
along them by 18,895 tracks on 11,388 gcell edges, against 1 track on one
gcell edge without the padding. A delay cell in place of each input buffer,
one cell a port, still overflowed by 5,883 tracks. The padding was taken
out again: the port buffers and their nets are held (dont-touch) from the clock
tree on, and the input hold is left to the partition, as *L2 data-array tile:
plan*, section *Port budgets*, foresees.

Results
-------

Sign-off ``--only slack,electrical,clocks,placement,routing`` before and after,
both on the full flow from synthesis. The last column is the final layout,
with the stronger output buffers of *l2_data_tile: flat timing of the tile*.

=========================== ================ ================== ==================
figure                      no channel cells port buffers       final
=========================== ================ ================== ==================
ports without a buffer      2146             0                  0
antenna violations (router) 2                0                  0
global-route overflow       1 track          1 track            6 tracks
hold, full, slow            -0.957 ns        -0.652 ns          -0.665 ns
hold, full, fast            -0.447 ns        -0.362 ns          -0.361 ns
hold misses, full, slow     1068             1042 (bank inputs) 1054 (bank inputs)
setup, worst of all modes   -13.8 ns (shift) 0.139 ns           0.159 ns
cell area of the top        113,610 um2      129,760 um2        140,440 um2
=========================== ================ ================== ==================

What failed or went unchecked
-----------------------------

On the partition views used in these runs, hold failed on the bank inputs in
every mode and corner, by 0.65 ns at slow and 0.36 ns at fast, because those
views still asked for 0.55 to 1.09 ns of hold at the data pins. The partition
views of ``FAIL_LOG_DEPTH`` 6 at 990.36 um carry that padding themselves, and
on the top rebuilt with them sign-off's slack check passes all 69 items, with
0.316 ns of hold at slow and 0.099 ns at fast in the flow's own final timing.
The router's own checker counts 2,133 shorts between the notch pins and the
die's notch, which it takes as an obstruction. Sign-off's routing check reads
the same layouts clean (6 of 6 items).
