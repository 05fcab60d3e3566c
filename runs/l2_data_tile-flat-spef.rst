l2_data_tile: partition extraction in flat timing
=================================================

``make flat_timing`` reads sign-off's extraction of the partition once for each
of ``u_bank0`` to ``u_bank3``. On every layout so far the reader warned, at
each corner, that it summed several entries of that file into one net::

    [WARNING STA-3280] build/signoff/l2_bank/parasitics/slow_1p08V_125C.spef: several entries for net4446 are summed.

Six nets were named each time, all while ``u_bank2`` was read, and the check
passed without a word on them.

Cause
-----

Each of the six is the top's net into two ``chain_in`` pins of ``u_bank2``.
The scan spreader gives chain c the XOR of ``scan_in[c mod 8]`` and
``scan_in[(c mod 8 + c div 8) mod 8]``, which is the same pair of scan inputs
for chains 29 and 40, 30 and 41, and 32 to 35 and 36 to 39. Synthesis shares
each equal XOR, so the top drives both pins from one net. Inside the
partition every pin keeps its own port net and its own entry. For example
``chain_in[1]`` feeds ``input36`` and ``chain_in[12]`` feeds ``input34``,
from pins on the west edge 454 um apart. In the flat tile both entries fall
on the top's net.

=============== ============================ ==============================
chains          partition pins               nets (release run, 16:00 run)
=============== ============================ ==============================
29 and 40       ``chain_in[1]``, ``[12]``    ``net4446``, ``net2508``
30 and 41       ``chain_in[2]``, ``[13]``    ``net4448``, ``net3731``
32 and 36       ``chain_in[4]``, ``[8]``     ``net2507``, ``net2515``
33 and 37       ``chain_in[5]``, ``[9]``     ``net3800``, ``net2517``
34 and 38       ``chain_in[6]``, ``[10]``    ``net2511``, ``net2523``
35 and 39       ``chain_in[7]``, ``[11]``    ``net4007``, ``net4018``
=============== ============================ ==============================

Summing is the right reading here. The reader hangs each entry's tree from
its own partition pin in the top's tree, which is the network as it is
routed. We checked it four ways on the pair ``chain_in[1]`` and
``chain_in[12]``, at slow:

- On the top of the 16:00 run, the top's extraction alone gives ``net2508``
  0.1164 pF of wire and the partition adds 0.0654 pF, which is the two
  entries (0.0584 pF) at the slow corner's 1.12.
- A copy of the partition extraction with each pair merged into one entry,
  both ports and both trees with their nodes renumbered, gave the same path
  reports digit for digit on the tops of the 08:04 and 16:00 runs, and no
  warning.
- With the two trees swapped between the pins (08:04 top), the wire delay to
  ``input34/A`` went from 0.192 to 0.134 ns and that to ``input36/A`` from
  0.135 to 0.198 ns, so each tree is placed at its own pin.
- An Elmore sum of both files by hand (08:04 top) gave 187 and 129 ps to the
  two loads, against the reader's 192 and 135 ps.

No corrected copy of the extraction is needed, and the slacks do not change.

Fix
---

The flat timing now reads each extraction with the reader's messages held
back. A sum of entries is accepted only on a net that ties two or more pins of
the copy being read, and it is listed with its pins. Every other warning or
error fails the check. The annotation report must also show no driver with
parasitics in part.

Two faults pass the reader in silence, so ``scripts/spef_joined.py`` checks
each file before it is read. With one resistor of an entry left out, the load
behind it was timed with a 0 ns wire, and the report still counted every
driver as annotated. A coupling capacitance led to a node that no entry has
was taken without a word too, and the slacks did not move.

``BANK_PARASITICS`` (by default ``$(BANK_OUT)/parasitics``) names the folder
of the partition extractions, so that the cases can feed their own.
``make flat_timing_case`` builds four such copies from the partition's slow
extraction and each must fail the check:

::

    note  u_bank2: 6 nets tie partition pins together, with each pin's entry summed: net2508 (chain_in[12] and chain_in[1]), ...
    pass  every line of the extractions was placed
    pass  every driver has extracted parasitics, in full

    FAIL  4 lines of the extractions were not placed as written
    flat_timing_unplaced_entry failed on its case, as it must
    FAIL  4 lines of the extractions were not placed as written
    flat_timing_doubled_entry failed on its case, as it must
    FAIL  build/h2/cases/cases/cut_resistor/slow_1p08V_125C.spef: 1 of 18664 entries leave pins off their resistor tree
    flat_timing_cut_resistor failed on its case, as it must
    FAIL  build/h2/cases/cases/stray_coupling/slow_1p08V_125C.spef: 1 coupling capacitances end on no node of the file
    flat_timing_stray_coupling failed on its case, as it must

The cases are an entry under a net name that the netlist lacks, an internal
entry written twice, the first resistor of the first entry left out, and the
first coupling led to a node of no entry. The doubled entry is reported on
all four copies, since it ties no partition pins.

Results
-------

``make flat_timing`` on the sign-off run of both levels started at 16:00 UTC,
whose files were kept in ``build/h2/inputs``. Its top is the layout of 15:56
and its partition the layout of 07:18, which earlier runs extracted alike.
Before is the check as committed, after is the new one. Figures are worst
slack in ns.

===== ====== ============ ============ ============ ============
mode  corner setup before setup after  hold before  hold after
===== ====== ============ ============ ============ ============
full  slow   0.169        0.169        0.326        0.326
full  fast   2.952        2.952        0.065        0.065
safe  slow   1.865        1.865        0.326        0.326
safe  fast   3.852        3.852        0.065        0.065
shift slow   2.634        2.634        0.326        0.326
shift fast   3.852        3.852        0.065        0.065
===== ====== ============ ============ ============ ============

The top of the release run (13:20) read the same before and after (setup 0.171, 1.521
and 3.039 ns at slow in full, safe and shift, 2.955 and 3.870 ns at fast, and
hold 0.327 and 0.065 ns). ``make clock_skew``, ``make scan_enable_delay`` and
their cases, which read the views the same way, still pass, and their cases
still fail.

What failed or went unchecked
-----------------------------

The top that sign-off held at 08:04 was older than the rate mux rework. On it
the constraints name registers that the netlist lacks (``u_rate_mux.high_seen``
and others), which the timer only warns about, and full, safe and shift missed
setup at slow by 0.419 ns on ``u_rate_mux.ref_enable`` into its synchronizer.
The check still lets constraint warnings pass. It fails only on lines from
reading the extractions.

Lines that the reader marks as information are taken as they are. The sum is
recognized by the reader's wording, so a new version of it that words the
note otherwise fails the check on every layout until the pattern follows.
Where one net reaches pins of two copies (chains 31 and 42, on ``u_bank2``
and ``u_bank3`` of the 08:04 top), each reading gives one entry and no
warning. That wire was checked by its capacitance only. Each corner's extraction scales
capacitance alone (``C_UNIT`` of 1.12 at slow and 0.88 at fast), with the
same resistance at both, and that was not judged here.
