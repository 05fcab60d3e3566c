# Sarria-MBIST: L2 data-array tile

The L2 data-array tile of a radiation-tolerant quad-core space processor, in
IHP SG13G2 at 115 MHz (slow corner, 1.08 V, 125 C). It stores four banks of
512 rows of 256 data bits with SEC-DED, tests its 20 SRAMs at speed with a
programmable March BIST, and carries full scan behind an 8-channel XOR codec.
One hardened bank partition, `l2_bank`, is placed four times under the top
level `l2_data_tile`, whose L-shaped outline leaves the northeast quarter to
the L2 controller.

![Tile layout](doc/l2_data_tile.png)

The tile's routed layout (`make DESIGN=l2_data_tile picture` writes it; the
partition's is [doc/l2_bank.png](doc/l2_bank.png)). The two partitions at the
top stand in the northwest quarter, the two at the right are turned into the
southeast quarter, and the top logic sits in the southwest quarter by the
west and south pins.

The specification is in [doc/plan.rst](doc/plan.rst) (floorplan, clocking,
resets, derived sizes) and [doc/interface.rst](doc/interface.rst) (ports,
registers, ring packets, what every request does). The design review and its
tests are in [doc/design_review.rst](doc/design_review.rst), integration notes
in [doc/integration.rst](doc/integration.rst), the timing exceptions in
[doc/exceptions.rst](doc/exceptions.rst), and the run records in
[runs/](runs/README.rst).

## Releases

| release | commit | what it is | sign-off |
|---|---|---|---|
| 1.1 | `1194b58` | 1.0.1 with `ERROR_ROW` at bank-window offset 0x03, added by ECO to the routed databases of both levels | `make signoff` |
| 1.0.1 | `dd87cb0` | 1.0 with the rate mux leg gates timed, the tile skew margin restored and one definition a cell in the tile GDS | `make signoff_1_0_1` |
| 1.0 | `f3af247` | the first signed-off release ([runs/release-1.0.rst](runs/release-1.0.rst)) | |

Each release was signed off by one uninterrupted `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of its commit, with the locked
limits beside the project: both levels rebuilt from the committed scripts, the
sign-off command at its release bars, and every project check. Later commits
change only documents and run records.

### Release 1.1

Release 1.1 adds `ERROR_ROW` to each bank window: the row of the latest
mission read that carried a corrected or an uncorrectable error, and a flag
for each kind, cleared with its counter (interface, *Error row*). Software
that scrubs the arrays needs the row to rewrite. The layouts of 1.0.1 are
frozen, so the change is an engineering change order on their routed
databases:

- The RTL, model and bench changes are patches in `eco/`, which make applies
  to a copy in `build/eco/src`. The released files stay as they are, so
  `make signoff_1_0_1` still rebuilds and signs off release 1.0.1.
- The reference synthesis of the patched copy gives each level's reference
  netlist, and the equivalence tool proves each ECO'd netlist equal to it
  (`make eco_equiv`).
- `flow/l2_bank/eco.tcl` adds 11 scan registers and 37 cells to the
  partition's released database, and `flow/l2_data_tile/eco.tcl` five gates
  to the top's window decode, which it finds by what the net computes. Both
  place only the new cells, reroute only the changed nets and keep every
  released cell, pin and the clock tree in place (sign-off's `frozen`).
- The partition's views are written again from the changed layout, and its
  abstract keeps every pin of 1.0.1. `make eco_handoff` writes the hand-off
  set of 1.1 into `build/handoff_1_1/`.

`make signoff` builds the layouts of 1.0.1, takes sign-off's extraction of
each, runs both ECOs, signs off the partition's ECO whole before the tile's,
and runs every project check on the changed layouts and patched sources.
The ECO and its figures are in [runs/release-1.1-eco.rst](runs/release-1.1-eco.rst),
and the release run in [runs/release-1.1.rst](runs/release-1.1.rst).

| level | verdict | run |
|---|---|---|
| `l2_bank_eco` | SIGNOFF PASS, 31 checks passed, release bars, 474 s | whole run in `make signoff` |
| `l2_data_tile_eco` | SIGNOFF PASS, 32 checks passed, release bars, 3,157 s | whole run in `make signoff` |

### Release 1.0.1

Release 1.0.1 keeps the RTL and the partition layout of 1.0, and answers the
points raised on 1.0 ([runs/release-1.0.1.rst](runs/release-1.0.1.rst)):

- The clock gating checks of the rate mux's running leg are timed: the
  `pll_clk` leg's in `full` and the `ref_clk` leg's in `safe`, with hold
  +0.143 and +0.125 ns at fast. The `pll_clk` leg's allow pin, which the stop
  detector drives from the `ref_clk` side, is asserted by the testbench in
  every restart, rate switch and safe run (design review, case R17).
- The top's clock tree now aims its registers at the middle of the
  partitions' sink window, from the partition view, and the branch buffers
  stand at the partition pins. The tile skew fell from 0.683 to 0.471 ns.
- The tile GDS defines every cell once under its own name, and the hand-off
  read-back fails on a name defined twice or renamed.
- The targets table gives the insertion and skew of a partition as the flat
  tile reads them, beside the partition alone.

| level | verdict | run |
|---|---|---|
| `l2_bank` | SIGNOFF PASS, 30 checks passed, release bars, 551 s | whole run in `make signoff` |
| `l2_data_tile` | SIGNOFF PASS, 31 checks passed, release bars, 4,035 s | whole run in `make signoff` |

`lock`, `goals` (the outline on `die_area_um2`) and `record` (against
`runs/signoff.csv`) were judged at every level, and `frozen` at the ECO'd
ones. Nothing is pending.

## Targets

Sign-off figures come from `signoff run` in the release runs above, the
others from the project's own checks in the same runs, named in the last
column. Figures that rest on the SRAMs' Liberty views are as good as those
views, which the kit ships for all three corners.

| target | specification | release 1.0.1 | release 1.1 | source |
|---|---|---|---|---|
| throughput, all four banks | 14.7 GB/s | 14.72 GB/s | 14.72 GB/s | testbench `+test=workload` |
| read latency | at most 7 cycles | 4 cycles | 4 cycles | testbench, every run |
| core-clock phase in 50 rate switches each way and 221 PLL starts | at least 3.9 ns | 4.348 ns | 4.348 ns | testbench `+test=rate_switch`, `+test=safe`, `make rate_restart` |
| requests or ring writes lost or repeated in rate switches | none | none | none | testbench `+test=rate_switch` |
| partition setup, full / safe / shift, slow with OCV | at least 0 | +0.528 / +5.87 / +13.27 ns | +0.497 / +5.86 / +13.26 ns | partition sign-off |
| partition hold, worst corner (fast) | at least 0 | +0.065 ns | +0.065 ns | partition sign-off |
| tile setup, full / safe / shift at slow (partitions by their views) | at least 0 | +0.313 / +3.09 / +3.59 ns | +0.310 / +3.09 / +3.59 ns | tile sign-off |
| tile hold, worst mode and corner (partitions by their views) | at least 0 | +0.077 ns (shift, fast) | +0.077 ns (shift, fast) | tile sign-off |
| rate mux gating hold, full / safe at fast | at least 0 | +0.143 / +0.125 ns | +0.143 / +0.125 ns | tile sign-off |
| tile setup, full / safe / shift, slow, flat | at least 0 | +0.217 / +2.292 / +3.594 ns | +0.214 / +2.292 / +3.492 ns | `make flat_timing` |
| tile hold, flat, slow / fast | at least 0 | +0.270 / +0.065 ns | +0.270 / +0.065 ns | `make flat_timing` |
| partition utilization | 53% | 53.1% | 53.1% | partition sign-off, `make partition_utilization` |
| channels between partitions | at most 30 um | 20 um | 20 um | `make channel_width` |
| insertion delay across the tile, pll_clk / ref_clk leg | at most 5.1 ns | 3.784 / 3.635 ns | 3.811 / 3.661 ns | `make clock_skew` |
| insertion delay within a partition, in the tile (partition alone) | at most 2.7 ns | 1.498 ns (1.474 ns) | 1.525 ns (1.500 ns) | `make clock_skew` (`make check_clock`) |
| skew across the tile, slow with OCV | at most 0.7 ns | 0.471 ns | 0.495 ns | `make clock_skew` |
| skew within a partition, in the tile (partition alone), slow with OCV | at most 0.5 ns (goal 0.35) | 0.281 ns (0.215 ns) | 0.304 ns (0.242 ns) | `make clock_skew` (`make check_clock`) |
| partition clock pins against each other and l2_clk | within 0.1 ns | 0.047 ns | 0.047 ns | `make clock_skew` |
| static IR drop, partition share | at most 1.5% | 0.045% | 0.045% | partition sign-off |
| static IR drop, tile share | at most 1.5% | 1.34% (16.0 mV) | 1.34% (16.0 mV) | tile sign-off |
| outline, partition / tile bounding square | at most 1,991,000 / 18,440,000 um2 | 1,990,624 / 18,439,123 um2 | 1,990,624 / 18,439,123 um2 | sign-off goals |
| cells, partition (four placed) | about 16,000 each | 10,804 synthesized, 18,090 placed | 10,903 synthesized, 18,138 placed | partition sign-off |
| cells, top's own | about 14,000 | 4,608 synthesized, 9,375 placed | 4,603 synthesized, 9,380 placed | tile sign-off |
| DRC and LVS, partition | clean | clean (kit deck with extra rules) | clean | partition sign-off |
| DRC and LVS, tile | clean | clean (kit deck with extra rules) | clean | tile sign-off |

The tile skew keeps 0.23 ns of margin in 1.0.1 and 0.21 ns after the ECO.
The worst hold is +0.065 ns in the partition and flat, and +0.077 ns at the
tile.

## Status

The RTL was frozen at commit `ae34317`. Two changes were made after freeze,
each for a test that failed on the frozen design (design review, cases C1
and C3): the rate mux got a stop detector cleared by the level of `pll_clk`,
and the reset of `RATE` and `CAPTURE` is held off in test mode.
`FAIL_LOG_DEPTH` is 6, the largest depth allowed, which brings the partition
nearest its cell estimate (plan, *Collar, ECC and clock gates*). Release 1.1
changes the design by ECO only.

Open defect: a `pll_clk` that stops high in the period after the `ref_clk`
leg's enable falls, during a switch to `pll_clk`, can on restart pass a
`pll_clk` pulse beside the open `ref_clk` leg, with `l2_clk` low phases down
to 0.206 ns. It breaks the interface's 3.9 ns bound. `make rate_switch_stop`
(`+test=switch_stop`) shows it on every release and stays as a failing test,
which `make signoff` runs and reports as a listed miss after its steps. The
cause and a candidate fix (two flops of the top's rate mux, suited to an ECO)
are in [runs/l2_data_tile-switch-stop.rst](runs/l2_data_tile-switch-stop.rst).
It is not fixed in 1.0.1, whose RTL stays frozen, nor in 1.1.

Known weaknesses:

- The stop detector can race a `pll_clk` restart edge that comes within
  about 0.5 ns of the 4th `ref_clk` edge of a low stop of 60 to 80 ns, with
  the `pll_clk` leg on, and then puts a runt on `l2_clk` (plan, *Stop
  detector window*). No simulation can show it. Its crossings are listed for
  sign-off as scheme `other`, which sign-off takes on their reason alone.
- The allow-pin assertion reaches inside the rate mux, so it runs in the
  project's RTL runs and not in sign-off's bench, netlist runs or mutants.
- Sign-off still counts the codec output gate (tile) as a surviving mutant,
  since it runs RTL only. At a release the partition's own bench does not
  count, so partition mutants show as survivors there too.
- The gate-level runs put the partition netlist in all four banks at once,
  and power and IR drop at the tile rest on the partition's Liberty view.
- Hold margins at fast are thin: +0.065 ns in the partition and flat, and
  +0.077 ns at the tile in shift mode.
- The top's clock aim rests on the partition view, whose greatest clock tree
  path is about 0.09 ns below flat timing, and on an allowance for global
  routes measured on this floorplan.
- The tile's timing model cannot carry `l2_clk` as a clock and is
  pessimistic on the bank ports by 0.07 to 0.26 ns (integration notes, on
  release 1.0). The max and min RC extractions of the hand-off set are the
  nominal one with capacitance scaled, as sign-off scales it.
- The ECO's new tests cannot make a response with both corrected and
  uncorrectable bits, and no test reads `ERROR_ROW` after scan test.
- The scan capture check compares its response against a pure shift and a
  repeat, not against an ATPG prediction, and runs without delays.

## Building

The repository needs the IHP SG13G2 PDK under `$PDK_ROOT`, the flow platform
under `$FLOW_HOME`, and the tools that [tools/README.rst](tools/README.rst)
lists: synthesis, layout, simulation and equivalence tools, OpenROAD and
KLayout for pictures and the GDS merge, Verilator, and the sign-off command
`signoff`, which the project needs and does not contain. Every call of a tool
goes through `tools/`.

| command | what it does |
|---|---|
| `make ci` | the test command: RTL testbench with mutants, partition flow through placement with its checks, both levels' constraints, equivalence, four-state reset check |
| `make DESIGN=l2_bank all` | the partition from synthesis to GDS, picture and hand-off views |
| `make DESIGN=l2_data_tile all` | the tile, on the partition's views |
| `make signoff` | release 1.1: the layouts of 1.0.1, both ECOs, sign-off of the ECO'd levels and the project's own checks |
| `make signoff_1_0_1` | release 1.0.1: both levels rebuilt and signed off, with the project's own checks |
| `make eco_bank eco_bank_views eco_tile eco_equiv` | the ECO of each level on its released layout, the changed partition's views, and equivalence with the reference synthesis |
| `make eco_handoff` | the hand-off set of 1.1 in `build/handoff_1_1/`, and its read-back |
| `make rate_switch_stop` | `pll_clk` stopped at every edge of a rate switch: fails on the open defect |
| `make handoff handoff_check` | the hand-off set in `build/handoff/`, and its read-back |
| `make exception_endpoints` | the endpoints under every timing exception, by level and mode |
| `make DESIGN=l2_bank view_arcs` | the partition's full-mode views against those of the other modes |
| `make rate_mux_window` | the delays behind the stop detector's race window |
| `make rate_restart rate_restart_case allow_assertion_case` | the PLL restart, rate switch and safe runs with the allow-pin assertion, from stale and random rate-mux states, and their cases |
| `make SCAN_STAGE=final scan_capture scan_capture_case` | load, capture and unload on the final netlists, and their case |

Stages rerun when the content of their inputs changes. `build/` holds every
result and is never committed.
