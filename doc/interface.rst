L2 data-array tile: interface
=============================

This document gives what the tile shows at its ports and in its registers.
A testbench or a reference model can be written from it alone. The document
"L2 data-array tile: plan" explains why the design is built this way.

Conventions
-----------

Bits are numbered from 0, least significant first. "Cycle" means a cycle of
the clock named for the port. Every output leaves a register. An input is
sampled on the rising edge of its clock unless a row says otherwise.

The core clock is the output of the rate mux, or of the clock controller in
test mode, and leaves the tile as ``l2_clk``. Bank ports are timed against
the rising edge of ``l2_clk`` at its pin, so a testbench drives bank inputs
and samples bank outputs on ``l2_clk``.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===================================================================
port           dir   description
============== ===== ===================================================================
``pll_clk``    in    115 MHz (8.696 ns) from the chip PLL; may stop high or low
``ref_clk``    in    50 MHz (20 ns) from the board oscillator, always running in mission use
``ring_clk``   in    25 MHz (40 ns), asynchronous to the other clocks
``shift_clk``  in    25 MHz (40 ns) scan shift clock, used only while ``test_mode`` is 1
``core_rst_n`` in    core reset, active low, asynchronous
``ring_rst_n`` in    ring reset, active low, asynchronous
``test_mode``  in    1 selects scan test; static in mission use (0)
``scan_en``    in    1 shifts the chains, 0 captures; only read while ``test_mode`` is 1
``scan_in``    in    8 scan channels, ``[7:0]``, sampled on ``shift_clk``
``scan_out``   out   8 scan channels, ``[7:0]``; held at 0 while ``test_mode`` is 0
``l2_clk``     out   the core clock, for the L2 controller
============== ===== ===================================================================

Bank ports (``N`` = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================== ===== ===== ===============================================
port                        dir   width description
=========================== ===== ===== ===============================================
``bankN_req_valid``         in    1     a request is presented
``bankN_req_ready``         out   1     the bank takes a request at this edge
``bankN_req_row``           in    9     row, 0 to 511
``bankN_req_write``         in    1     1 writes the row, 0 reads it
``bankN_req_data``          in    256   write data; word ``w`` is bits ``[64w+63:64w]``
``bankN_rsp_valid``         out   1     read data is presented, for exactly one cycle
``bankN_rsp_data``          out   256   read data, corrected where it could be
``bankN_rsp_corrected``     out   4     bit ``w``: word ``w`` had a single-bit error, corrected
``bankN_rsp_uncorrectable`` out   4     bit ``w``: word ``w`` had an error that could not be corrected
=========================== ===== ===== ===============================================

Ring ports
~~~~~~~~~~

=================== ===== ===== ===============================================
port                dir   width description
=================== ===== ===== ===============================================
``ring_in_valid``   in    1     a byte is presented on ``ring_in_data``
``ring_in_data``    in    8     packet byte
``ring_out_valid``  out   1     a byte is presented on ``ring_out_data``
``ring_out_data``   out   8     packet byte
=================== ===== ===== ===============================================

All ring ports are on ``ring_clk``, and on ``shift_clk`` while ``test_mode``
is 1.

Bank access
-----------

A request is accepted at a rising edge of ``l2_clk`` at which both
``bankN_req_valid`` and ``bankN_req_ready`` are 1. Every bank can accept one
request in every cycle. A write stores the 256 data bits of the row with
their check bits. A read returns the row with ``bankN_rsp_valid`` high for one
cycle.

``bankN_rsp_valid`` rises exactly 4 cycles after the accepting edge: a read
accepted at edge ``E0`` is presented from edge ``E4`` to edge ``E5``, and the
controller samples it at ``E5``. Responses come in acceptance order, have no
backpressure and carry no tag.

Accesses to one bank take effect in acceptance order. A read accepted in any
cycle after a write to the same row returns the written data, with no gap
needed. Banks are independent, and the order between banks is free.

``bankN_req_ready`` is 0 while the bank is in reset and while BIST owns the
bank. Otherwise it is 1. It may fall with a request pending, so a request is
held until accepted.

Reading a row that has not been written since power-up returns undefined
data and undefined flags.

Error correction
~~~~~~~~~~~~~~~~

Each 64-bit word ``w`` has an 8-bit check field. The stored codeword of a row
is 288 bits: bit ``i`` for ``i`` below 256 is data bit ``i``, and bits
``256+8w`` to ``256+8w+7`` are the check bits ``0`` to ``7`` of word ``w``.

The code is a (72,64) Hsiao code. The column of data bit ``j`` of a word is
an 8-bit value: the values with exactly three bits set, in increasing order,
give data bits 0 to 55, and the first eight values with exactly five bits
set, in increasing order, give data bits 56 to 63. The column of check bit
``k`` is ``1 << k``. Check bit ``k`` is the XOR of the data bits whose column
has bit ``k`` set.

On a read, the syndrome of a word is the XOR of its stored check bits with the
check bits computed from its stored data bits.

=========================================== =============== ====================== ==========================
syndrome                                    ``corrected``   ``uncorrectable``      returned word
=========================================== =============== ====================== ==========================
0                                           0               0                      stored data
equal to the column of one data bit         1               0                      stored data, that bit inverted
equal to the column of one check bit        1               0                      stored data
any other value                             0               1                      stored data, as read
=========================================== =============== ====================== ==========================

Error injection
~~~~~~~~~~~~~~~

The ``INJECT`` register arms one error injection for one bank. The next
mission write accepted by that bank stores its codeword with bit ``FIRST``
inverted, and also bit ``SECOND`` when ``DOUBLE`` is 1. The injection is then
disarmed. BIST writes are never injected. When both positions are equal and
``DOUBLE`` is 1, the bit is inverted twice, so the codeword is stored as
encoded. A ``FIRST`` or ``SECOND`` above 287 inverts no bit, and the write
still disarms the injection.

A mission write accepted after the response to the ``INJECT`` write has
started is injected if it is the first. A write accepted before the last
byte of the ``INJECT`` request is not. Between the two the order is free.
Writing ``INJECT`` while armed replaces the armed injection.

ECC counters
~~~~~~~~~~~~

Each bank counts its mission read responses: ``CORRECTED`` counts those with
any ``corrected`` bit and no ``uncorrectable`` bit, and ``UNCORRECTABLE``
counts those with any ``uncorrectable`` bit. Both are 16 bits and stop at
65,535. A core reset clears them, and so does a register write to each, whatever
its data.

Error row
~~~~~~~~~

Release 1.1 adds the read-only register ``ERROR_ROW`` at offset 0x03 of each
bank window (``0x103 + 0x80*N``). It holds the row of the bank's latest mission
read whose response carried an error, with a flag for each counter. Its reset
value is 0.

========= ================= =========================================================================================
bits      field             meaning
========= ================= =========================================================================================
``[8:0]`` ``ROW``           row of the latest mission read answered with an error
``[16]``  ``CORRECTED``     1: a response counted by ``CORRECTED`` has set ``ROW`` since that counter was cleared
``[17]``  ``UNCORRECTABLE`` 1: a response counted by ``UNCORRECTABLE`` has set ``ROW`` since that counter was cleared
others    -                 read 0
========= ================= =========================================================================================

``ROW`` and the flag are written at the edge that presents the response (``E4``
for a read accepted at ``E0``), and the counter counts the same response one
edge later, at ``E5``. A flag can therefore be 1 for one cycle before its count
moves. Of two errors, in successive cycles or apart, the later one sets ``ROW``,
while the flags accumulate. For example, a corrected error followed by an
uncorrectable one leaves both flags at 1 and ``ROW`` at the second row.

A write to ``CORRECTED`` clears the ``CORRECTED`` flag at the same edge as the
counter, and a write to ``UNCORRECTABLE`` clears the ``UNCORRECTABLE`` flag.
When the clear reaches the bank at the edge that sets the flag (``E4``), the set
wins, so the flag stays 1 and the counter counts the response from 0 at ``E5``.
When the clear reaches the bank at ``E5``, both the flag and the counter are
cleared. A flag is thus 1 exactly when its counter is not 0, except in the cycle
between the two edges. A clear never changes ``ROW``. A write to ``ERROR_ROW``
is answered ``OK`` and has no effect, and it clears neither counter.

BIST reads carry no error flags and never change ``ERROR_ROW``. No mission read
is accepted while BIST owns the bank, so the register holds its value through a
program. A mission read accepted before the takeover is answered before the bank
is taken and updates it as usual.

The tile reads ``ERROR_ROW`` as two 16-bit halves four cycles apart, as for
``STATUS``, so ``ROW`` and the flags may come from two different cycles. The
value is exact when no mission read response is in flight. A core reset clears
the register and a ring reset leaves it unchanged. Scan shifting loads it like
every other register on a chain, so after scan test it is undefined until a
core reset.

Memory BIST
-----------

The March sequencer runs a program of 1 to 16 elements on any set of banks at
once. An element walks all 512 rows, upward (0 to 511) or downward (511 to
0), and at each row performs 1 to 4 operations in order, one per cycle. Each
operation is a read or a write with its own data polarity, so ``r0``, ``r1``,
``w0`` and ``w1`` can be mixed in one element. March C- is
``{w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}``.

Data backgrounds are raw 288-bit codewords, written to every bit of the row,
check bits included, with no encoding. For row ``r``, codeword bit ``b`` and
polarity ``p``:

========================= ===== ========================================
background                code  bit ``b`` of row ``r``
========================= ===== ========================================
solid                     0     ``p``
checkerboard              1     ``p ^ r[0] ^ b[0]``
row stripes               2     ``p ^ r[0]``
column stripes            3     ``p ^ b[0]``
========================= ===== ========================================

A read operation compares the 288 bits read with the background of that row
and polarity. The failing-bit vector is the XOR of the two. A read whose
vector is not zero is a fail: it sets the bank's fail flag and is logged.

The MISR of a bank is 64 bits. On each BIST read it folds the 288 bits read,
``fold = d[63:0] ^ d[127:64] ^ d[191:128] ^ d[255:192] ^ {32'b0, d[287:256]}``,
and updates as
``misr = {misr[62:0], 1'b0} ^ (misr[63] ? 64'h1B : 64'h0) ^ fold``. The
start of a program clears the MISR of each selected bank.

The fail log of a bank holds ``FAIL_LOG_DEPTH`` entries (6 in this design).
Each failing read fills the next free entry with its row, the program's
element index and its failing-bit vector, in the order of the reads. A
failing read that finds the log full sets the overflow flag instead. The
start of a program clears the log, the overflow flag and the fail flag of
each selected bank.

Running a program
~~~~~~~~~~~~~~~~~

Writing ``BIST_CTRL`` with ``START`` set starts the program on the banks that
``BANKS`` selects. While a program runs, every write to ``BIST_CTRL`` is
ignored, ``BANKS`` included. The sequencer first takes each selected bank:
the bank lowers ``bankN_req_ready``, finishes every request it has accepted
(every accepted read is answered), and then belongs to BIST. Elements 0 to
``LENGTH`` then run one after another on all selected banks together. At the
end the banks are released, and ``bankN_req_ready`` rises again. BIST reads
never raise ``bankN_rsp_valid``. Banks that are not selected serve requests
throughout. A ``START`` with ``BANKS`` 0 takes no bank and sets ``done``
within 40 cycles.

``BIST_LENGTH`` is taken at ``START``. Write ``ELEMENT`` registers only while
``BIST_STATUS.busy`` is 0, because each element is read when it starts.

Takeover and release are exact to the edge. Every selected bank lowers
``bankN_req_ready`` at the same edge ``F``, and a request presented at ``F``
is still accepted. ``F`` is the third edge of ``l2_clk`` after the core
carries out the ``START`` write, and it comes before the write's response
starts. Each bank is then taken at the latest of these edges:

=================================================== ==========================
event                                               bank taken no earlier than
=================================================== ==========================
``bankN_req_ready`` falls at ``F``                  ``F+1``
the bank's last request is accepted at ``A``        ``A+2``
the bank's last read is accepted at ``E0``          ``E6``
=================================================== ==========================

The response to a read accepted at ``E0`` is sampled at ``E5``, so a bank with
reads in flight is taken at the edge after the controller has sampled the last
of them. Let ``T`` be the edge at which the last selected bank is taken and
``n`` the number of operations of an element. Every selected bank raises
``bankN_req_ready`` again exactly at edge ``T + 4 + D``, where ``D`` is the sum
of ``512*n + 7`` over elements 0 to ``LENGTH``. For example, a bank that
accepts reads at ``F-3`` and ``F`` is taken at ``F+6``, and a program of one
element with one operation releases it at ``F+529``.

The contents of a row that BIST wrote are the raw background, so a mission
read of it afterwards reports errors according to the syndrome of that
background.

Register ring
-------------

The ring carries byte packets on ``ring_clk``. A byte is taken at each rising
edge at which ``ring_in_valid`` is 1; bytes of one packet need not be
consecutive. The first byte is the header:

========= ================================================
bits      meaning
========= ================================================
``[7:4]`` node address; this tile's is ``NODE_ADDRESS``, 4'h2
``[3:2]`` kind: 0 read, 1 write, 2 response, 3 reserved
``[1:0]`` register address bits ``[9:8]``
========= ================================================

================== ======== =================================================
kind               length   bytes after the header
================== ======== =================================================
read (0)           2        register address ``[7:0]``
write (1)          6        register address ``[7:0]``, then data, least significant byte first
response (2)       5        data, least significant byte first
reserved (3)       2        one byte
================== ======== =================================================

A read or write packet with this tile's node address is taken by the tile.
Every other packet (another node address, a response or a reserved kind) is
forwarded unchanged to ``ring_out``, one byte for each byte taken. A byte
taken at one rising edge is presented on ``ring_out`` from the next edge, so
the next node takes it at the second edge.

Every packet taken gets exactly one response packet, sent on ``ring_out``
with the tile's node address and, in bits ``[1:0]`` of the header, a status:

======== ============ ===========================================================
status   name         meaning
======== ============ ===========================================================
0        ``OK``       performed; read data follows, and a write returns its own data
1        ``RESET``    not performed, because the core was in reset; data 0
2        ``NOREG``    no register at that address; data 0
======== ============ ===========================================================

The bytes of a response are sent on consecutive cycles. While the core clock
runs, a response starts within 64 ``ring_clk`` cycles after the last byte of
its request. The ring master keeps one transaction outstanding on the whole
ring, so a packet never arrives while the tile has a request unanswered; such
a packet is outside the protocol.

Registers
~~~~~~~~~

Registers are 32 bits wide, at word addresses. Unused bits read 0 and are
ignored on write. ``RATE`` and ``CAPTURE`` are held on the ring side, so they
can be written and read while the core clock is stopped or the core is in
reset, and their writes are always answered ``OK``. While ``test_mode`` is 1
their writes are answered ``OK`` but not applied, and a ring reset leaves them
as they are, so every capture burst of a test session follows the settings
written before ``test_mode`` rose. A write to a read-only register is
answered ``OK`` and has no effect. The others are in the core
domain. Bank windows start at ``0x100 + 0x80*N``.

========= ================= ====== ====== ===================================================
address   name              access reset  fields
========= ================= ====== ====== ===================================================
0x000     ``ID``            RO     -      constant 0x4C32_5444
0x001     ``RATE``          RW     0      ``[0]`` 1 selects ``pll_clk`` for the core, 0 ``ref_clk``
0x002     ``CAPTURE``       RW     0x1002 ``[2:0]`` capture pulses (1 to 7; 0 acts as 1), ``[15:8]`` settle cycles
0x004     ``BIST_CTRL``     RW     0      ``[3:0]`` BANKS, ``[8]`` START (reads 0)
0x005     ``BIST_STATUS``   RO     0      ``[0]`` busy, ``[1]`` done, ``[7:4]`` fail per bank, ``[11:8]`` overflow per bank
0x006     ``BIST_LENGTH``   RW     0      ``[3:0]`` LENGTH, the index of the last element
0x007     ``INJECT``        RW     0      ``[8:0]`` FIRST, ``[17:9]`` SECOND, ``[18]`` DOUBLE, ``[21:20]`` BANK, ``[24]`` ARMED
0x010+i   ``ELEMENT[i]``    RW     0      element ``i`` (0 to 15), below
========= ================= ====== ====== ===================================================

``BIST_STATUS.busy`` rises and ``done`` clears at the edge after the core
carries out the ``START`` write, and ``busy`` falls and ``done`` rises at the
release edge ``T + 4 + D``. Writing ``INJECT`` with ``ARMED`` 1 arms it;
``ARMED`` reads 1 until the injection is used, and writing it with ``ARMED``
0 disarms it.

``ELEMENT[i]``:

=========== ===========================================================
bits        meaning
=========== ===========================================================
``[0]``     1 walks rows downward
``[2:1]``   background code
``[4:3]``   number of operations minus 1
``[6:5]``   operation 0: ``[1]`` 1 writes, 0 reads; ``[0]`` polarity
``[8:7]``   operation 1
``[10:9]``  operation 2
``[12:11]`` operation 3
=========== ===========================================================

Bank window, at ``0x100 + 0x80*N``:

========== ================== ====== ================================================================
offset     name               access fields
========== ================== ====== ================================================================
0x00       ``STATUS``         RO     ``[0]`` owned by BIST, ``[1]`` fail, ``[2]`` overflow, ``[5:3]`` log entries
0x01       ``CORRECTED``      RW     ``[15:0]`` count; a write clears it
0x02       ``UNCORRECTABLE``  RW     ``[15:0]`` count; a write clears it
0x03       ``ERROR_ROW``      RO     ``[8:0]`` ROW, ``[16]`` CORRECTED, ``[17]`` UNCORRECTABLE
0x04       ``MISR_LOW``       RO     ``misr[31:0]``
0x05       ``MISR_HIGH``      RO     ``misr[63:32]``
0x10+16e   ``LOG[e]``         RO     ``[8:0]`` row, ``[19:16]`` element index, for entry ``e`` (0 to 5)
0x11+16e   ``LOG[e].BITS[k]`` RO     failing-bit vector ``[32k+31:32k]``, ``k`` = 0 to 8
========== ================== ====== ================================================================

The tile reads a bank register as two 16-bit halves, the lower half first and
the upper half four cycles later, so a read of ``STATUS``, ``MISR_*`` or
``LOG`` while a program runs may combine halves from two moments. Their
values are exact once ``BIST_STATUS.done`` is set. Log entries beyond
``STATUS.entries`` read as 0. Addresses that no table lists answer ``NOREG``.

Core clock and rate switch
--------------------------

``RATE`` selects the core clock. A write to it is answered ``OK`` at once and
the core clock then moves to the other leg through a glitch-free switch: the
old clock stops low, and the new one starts after a pause of a few cycles of
each. The new leg's first edge comes within 200 ns of the write's last byte.
Bank traffic simply follows ``l2_clk``, so no request or response is lost or
repeated by a switch. A ring write that meets a switch completes once; its
response may be delayed by the pause.

When ``pll_clk`` shows no edge for 4 ``ref_clk`` cycles, the core clock moves
to ``ref_clk``, whatever ``RATE`` says. It moves back when ``pll_clk`` toggles
again and ``RATE`` is 1.

With ``pll_clk`` running at power-up, both legs may start enabled, and
``l2_clk`` may have short phases in the first 100 ns. From then on, and from
any state in which the rate mux is left when ``pll_clk`` stops (high, low, in
a switch or with its ``pll_clk`` leg still enabled), no high or low phase of
``l2_clk`` is shorter than 3.9 ns, during a switch or at any other time.
However ``pll_clk`` later starts or restarts, relative to ``ref_clk``, the
``pll_clk`` leg passes no pulse until it has been shut through its own
synchronizer, and it opens only through the normal switch.

The bound applies at the ``l2_clk`` pin, with ``pll_clk`` at 50% duty at its
port (the duty range the tile accepts is in the integration notes). A phase
there is read from the rise and fall arrivals of one pair of edges, with the
same derate on both: late with late, or early with early. We read it this
way because a phase is the time between two edges of the same physical clock
through the same cells. Those cells cannot be slow for one edge and fast for
the next, so common path pessimism applies to the pair as it does to any
path whose launch and capture share a clock. An early fall taken against a
late rise has none of that pessimism removed, and gives a bound below any
phase that one pair of edges can show.

On the 125 MHz grade's layout the same-derate phases are 3.986 ns and more,
and the cross-derated reading gives 3.737 ns (high) and 3.753 ns (low) at
slow (run record *Clocks of the 125 MHz grade*). The requirement behind the
3.9 ns does not yet say which reading it means, so the cross-derated figure
stays a listed miss of the grade until it does.

Resets
------

Both resets may be asserted at any time, in any state, and are applied
through synchronizers. Their minimum length is 16 ``ring_clk`` periods
(640 ns). Before the first core reset ends after power-up, bank outputs are
undefined; before the first ring reset ends, ring outputs are undefined.

Core reset
~~~~~~~~~~

``core_rst_n`` resets the core domain and the banks. The core clock keeps
running. While it is low:

- every ``bankN_req_ready`` is 0 from an edge of ``l2_clk`` within 8 cycles
  on (a bank that BIST releases in those cycles may raise it first), so no
  request is accepted after that edge while the core is in reset;
- every read accepted up to that edge is answered once, as in normal
  operation, before the banks reset;
- core registers, ECC counters, MISRs and fail logs return to their reset
  values and a running BIST program stops;
- ``RATE``, ``CAPTURE`` and the core clock are unchanged;
- the ring side answers every packet taken with ``RESET``, except ``RATE``
  and ``CAPTURE``, which it serves itself.

Within 32 cycles of ``l2_clk`` after ``core_rst_n`` rises, ``bankN_req_ready``
rises, and a request presented at that edge is accepted. A ring packet whose
first byte is taken 16 ``ring_clk`` cycles or more after ``core_rst_n`` rises
is served normally. A packet in progress when ``core_rst_n`` falls, or begun
before that time after it rises, is answered either ``OK`` or ``RESET``, once.
Stored SRAM data is not cleared by a reset.

Ring reset
~~~~~~~~~~

``ring_rst_n`` resets the ring side: packet framing, the byte assembler, the
response register and, outside test mode, ``RATE`` and ``CAPTURE``.
``ring_out_valid`` is 0 while it is low. A packet in progress gets no
response. One whose last byte was taken more than two ``ring_clk`` periods
before ``ring_rst_n`` fell has been passed to the core whole and is carried out
there. One cut earlier, before or just after its last byte, is dropped whole
or carried out whole. A write in progress therefore takes effect whole or not
at all, never in part, and the packets after the reset are framed afresh. A
response that the core finishes for such a packet, during the reset or after
it, is read out and discarded, so every response after a ring reset answers
the request that it follows. Because ``RATE`` returns to 0, the core clock moves to
``ref_clk`` through the normal switch; bank traffic goes on throughout, and the
core domain is not reset. Bytes are taken again from the third rising edge of
``ring_clk`` after ``ring_rst_n`` rises.

Scan test
---------

With ``test_mode`` 1 the ring-side registers run from ``shift_clk``, and the
core clock does too while ``scan_en`` is 1. While ``scan_en`` is 1, each of
the 64 chains shifts one bit per ``shift_clk`` cycle. Chain ``c`` takes

- ``scan_in[c]`` for ``c`` below 8;
- ``scan_in[c mod 8] ^ scan_in[(c mod 8 + c div 8) mod 8]`` for other ``c``.

``scan_out[k]`` is the XOR of the outputs of the eight chains ``c`` with
``c mod 8`` equal to ``k``. Chains 0 to 13 are in bank 0, 14 to 27 in bank 1,
28 to 41 in bank 2, 42 to 55 in bank 3, and 56 to 63 in the top, with the
ring-side registers on chain 63. Chain lengths are given in the plan.

When ``scan_en`` falls, the clock controller gives ``CAPTURE[2:0]`` pulses of
``pll_clk`` to the core (a launch and a capture for the default of 2), then
holds the core clock low until ``scan_en`` rises. The first capture pulse is
rising edge ``CAPTURE[15:8]`` + 4 of ``pll_clk`` after ``scan_en`` falls,
counting the first rising edge after the fall as 1, or one edge later when the
fall is within a setup time of an edge. Raising ``test_mode`` while
``scan_en`` is 0 acts as a fall of ``scan_en``.

Shifting loads every register on a chain, so after scan test the bank and ring
outputs are undefined until a core reset (and a ring reset, for the ring side)
has acted. The registers of the rate mux and the clock controller and ``RATE``
and ``CAPTURE`` are on no chain, and shifting never resets the core, since in
test mode the reset ports act directly. ``CAPTURE`` is written through
the ring before ``test_mode`` rises. In test mode it ignores writes and ring
resets, so neither the shifted ring-side flops, nor ring traffic, nor a ring
reset between patterns can change the settle count or the burst length.

Partition interface
-------------------

``l2_bank`` is placed four times. Its ports, all on ``clk`` (the core clock),
are:

======================== ===== ===== ===========================================================
port                     dir   width description
======================== ===== ===== ===========================================================
``clk``                  in    1     core clock
``rst_n``                in    1     synchronous reset request from the top, active low
``req_*``, ``rsp_*``     -     -     as the bank ports above, without the ``bankN_`` prefix
``bist_request``         in    1     BIST asks for the bank; held for the whole program
``bist_owned``           out   1     the bank belongs to BIST
``bist_clear``           in    1     one-cycle pulse: clear MISR, fail log, overflow and fail flag
``bist_start``           in    1     one-cycle pulse: run the element below
``bist_element``         in    4     element index, for the log
``bist_down``            in    1     walk rows downward
``bist_background``      in    2     background code
``bist_op_count``        in    2     number of operations minus 1
``bist_ops``             in    8     operations, 2 bits each, as in ``ELEMENT``
``bist_done``            out   1     one-cycle pulse: the element ended, its last compare included
``bist_fail``            out   1     fail flag
``inject_load``          in    1     one-cycle pulse: arm the injection below, or disarm it
``inject_enable``        in    1     with ``inject_load``: 1 arms, 0 disarms
``inject_first``         in    9     first bit
``inject_second``        in    9     second bit
``inject_double``        in    1     invert the second bit too
``inject_armed``         out   1     an injection is armed
``cfg_addr``             in    8     ``[7:1]`` window offset, ``[0]`` selects bits ``[31:16]``
``cfg_rdata``            out   16    read data, two cycles after ``cfg_addr``
``cfg_clear``            in    2     one-cycle pulses: ``[0]`` clears ``CORRECTED``, ``[1]`` ``UNCORRECTABLE``
``scan_en``              in    1     as at the top
``test_mode``            in    1     as at the top
``chain_in``             in    14    scan chain inputs
``chain_out``            out   14    scan chain outputs
======================== ===== ===== ===========================================================

When ``rst_n`` falls, ``req_ready`` falls at the next edge, accepted requests
finish, and the partition then resets itself. ``req_ready`` rises at most
4 cycles after ``rst_n`` rises.

BIST inputs of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bist_request``, ``bist_clear`` and ``bist_start`` are registered at the
boundary, and every ``bist_*`` output leaves a register. When an edge ``X``
first samples ``bist_request`` at 1, ``req_ready`` falls at ``X+1``, and
``bist_owned`` rises at the edge at which the bank is taken, by the table in
"Running a program" with ``F = X+1``. When an edge ``Y`` first samples
``bist_request`` at 0 after the bank was taken, ``bist_owned`` falls at
``Y+1`` and ``req_ready`` rises at ``Y+2``.

An element starts at the edge ``S`` that samples ``bist_start`` at 1. The same
edge samples ``bist_element``, ``bist_down``, ``bist_background``,
``bist_op_count`` and ``bist_ops``, and the element runs with those values to
its end. These five inputs are ignored at every other edge, so they may change
while an element runs without changing it. With ``n`` operations per row, the
collar drives the macro pins at the ``512*n`` edges from ``S+2`` to
``S+1+512*n``, one operation at each, and ``bist_done`` is 1 from edge
``S+4+512*n`` to the next edge. ``bist_start`` must stay 0 until then.
``bist_clear`` sampled at edge ``C`` clears the MISR, the fail log, the
overflow flag and the fail flag at ``C+1``.

The partition runs an element whether or not BIST owns the bank, and it does
not hold off mission requests for it. A request accepted at any of the
``512*n`` edges from ``S+1`` to ``S+512*n`` is lost: a write is not stored and
a read gets no response. Requests accepted before or after that window are
served as usual. An element also runs on to its end if ``bist_request`` falls
during it. The sequencer starts elements only on banks that BIST owns, so no
request is lost in the tile.

Port timing
-----------

Bank inputs may change up to 3.48 ns after the rising edge of ``l2_clk`` at
the tile pin in ``full`` (8.0 ns in ``safe``), and bank outputs are valid
3.48 ns (8.0 ns) before the next one. Ring ports have 20 ns each way against
``ring_clk``. The minimum output delay given for bank outputs is negative by
the controller's own clock latency from its ``l2_clk`` pin plus its hold time;
the constraints use -0.6 ns, so a controller whose latency plus hold at the
fast corner exceeds 0.6 ns needs hold padding of its own. Bank inputs may
change 0 ns after the edge: the tile carries the hold padding for that.
