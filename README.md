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

## Release 1.0

Release 1.0 is commit `f3af247`. One uninterrupted `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of that commit, with the locked
limits beside the project, rebuilt both levels from the committed scripts,
ran the sign-off command at its release bars and every project check, and
gave the figures below. `make handoff` from that commit writes the hand-off
set that the integration notes describe. Later commits change only documents
and run records.

| level | verdict | run |
|---|---|---|
| `l2_bank` | SIGNOFF PASS, 30 checks passed, release bars | whole run in `make signoff`, 482 s |
| `l2_data_tile` | SIGNOFF PASS, 31 checks passed, release bars | whole run in `make signoff`, 3,253 s |

`lock`, `goals` (the outline on `die_area_um2`) and `record` (against
`runs/signoff.csv`) were judged at both levels. Nothing is pending.

## Targets

Sign-off figures come from `signoff run` in the release run above, the others
from the project's own checks in the same run, named in the last column.
Figures that rest on the SRAMs' Liberty views are as good as those views,
which the kit ships for all three corners.

| target | specification | measured | source |
|---|---|---|---|
| throughput, all four banks | 14.7 GB/s | 14.72 GB/s | testbench `+test=workload` |
| read latency | at most 7 cycles | 4 cycles | testbench, every run |
| core-clock phase in 50 rate switches each way and 221 PLL starts | at least 3.9 ns | 4.348 ns | testbench `+test=rate_switch`, `+test=safe`, `make rate_restart` |
| requests or ring writes lost or repeated in rate switches | none | none | testbench `+test=rate_switch` |
| partition setup, full / safe / shift, slow with OCV | at least 0 | +0.528 / +5.87 / +13.27 ns | partition sign-off |
| partition hold, worst corner (fast) | at least 0 | +0.065 ns | partition sign-off |
| tile setup, full / safe / shift at slow (partitions by their views) | at least 0 | +0.260 / +3.03 / +3.06 ns | tile sign-off |
| tile hold, worst mode and corner (partitions by their views) | at least 0 | +0.070 ns (shift, fast) | tile sign-off |
| tile setup, full / safe / shift, slow, flat | at least 0 | +0.169 / +1.938 / +2.008 ns | `make flat_timing` |
| tile hold, flat, slow / fast | at least 0 | +0.253 / +0.065 ns | `make flat_timing` |
| partition utilization | 53% | 53.1% | partition sign-off, `make partition_utilization` |
| channels between partitions | at most 30 um | 20 um | `make channel_width` |
| insertion delay across the tile, pll_clk / ref_clk leg | at most 5.1 ns | 4.036 / 3.872 ns | `make clock_skew` |
| insertion delay within a partition | at most 2.7 ns | 1.474 ns | `make check_clock` |
| skew across the tile, slow with OCV | at most 0.7 ns | 0.683 ns | `make clock_skew` |
| skew within a partition, slow with OCV | at most 0.5 ns (goal 0.35) | 0.215 ns | `make check_clock` |
| partition clock pins against each other and l2_clk | within 0.1 ns | 0.023 ns | `make clock_skew` |
| static IR drop, partition share | at most 1.5% | 0.045% | partition sign-off |
| static IR drop, tile share | at most 1.5% | 1.29% (15.4 mV) | tile sign-off |
| outline, partition / tile bounding square | at most 1,991,000 / 18,440,000 um2 | 1,990,624 / 18,439,123 um2 | sign-off goals |
| cells, partition (four placed) | about 16,000 each | 10,804 synthesized, 18,090 placed | partition sign-off |
| cells, top's own | about 14,000 | 4,608 synthesized, 9,418 placed | tile sign-off |
| cells, whole tile | about 78,000 | 81,778 placed | layouts |
| DRC and LVS, partition | clean | clean (kit deck with extra rules) | partition sign-off |
| DRC and LVS, tile | clean | clean (kit deck with extra rules) | tile sign-off |

The tile's skew is 17 ps inside its limit, and its worst hold is +0.070 ns.

## Status

The RTL was frozen at commit `ae34317`. Two changes were made after freeze,
each for a test that failed on the frozen design (design review, cases C1
and C3): the rate mux got a stop detector cleared by the level of `pll_clk`,
and the reset of `RATE` and `CAPTURE` is held off in test mode.
`FAIL_LOG_DEPTH` is 6, the largest depth allowed, which brings the partition
nearest its cell estimate (plan, *Collar, ECC and clock gates*).

The points raised on the signed-off layouts are closed (design review,
*Closure of the signed-off layouts*): the codec output gate is tested on the
final netlists by the scan flush, the BIST takeover edge is specified and
checked, the partition has a bench at its ports, the partition's full-mode
views are shown to carry every arc of the other modes, the global-route
overflow is removed, flat timing reads the partition's extraction and fails
on what it cannot place, and every exception's endpoints are listed with none
hiding a path within one clock. The project's own checks all passed in the
release run, each with its case in `tests/cases/`.

Known weaknesses:

- The stop detector can race a `pll_clk` restart edge that comes within
  about 0.5 ns of the 4th `ref_clk` edge of a low stop of 60 to 80 ns, with
  the `pll_clk` leg on, and then puts a runt on `l2_clk` (plan, *Stop
  detector window*). No simulation can show it. Its crossings are listed for
  sign-off as scheme `other`, which sign-off takes on their reason alone.
- The clock gating checks of the rate mux's two leg gates are timed in no
  mode, since every mode holds the mux on one leg. Only the testbench's
  shortest-phase check covers them, on RTL.
- Sign-off still counts the codec output gate (tile) as a surviving mutant,
  since it runs RTL only. At a release the partition's own bench does not
  count, so partition mutants 16, 91 and 99 show as survivors there too
  (29 of 30 and 18 of 20, against bars of 85% and 70%).
- The gate-level runs put the partition netlist in all four banks at once,
  and power and IR drop at the tile rest on the partition's Liberty view.
- Hold margins at fast are thin: +0.065 ns in the partition and flat, and
  +0.070 ns at the tile in shift mode.
- The tile's timing model cannot carry `l2_clk` as a clock and is
  pessimistic on the bank ports by 0.07 to 0.26 ns (integration notes). The
  max and min RC extractions of the hand-off set are the nominal one with
  capacitance scaled, as sign-off scales it, and the merged tile GDS holds the
  kit cells twice (once from the partition's GDS).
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
| `make signoff` | both levels rebuilt and signed off, with the project's own checks |
| `make handoff handoff_check` | the hand-off set in `build/handoff/`, and its read-back |
| `make exception_endpoints` | the endpoints under every timing exception, by level and mode |
| `make DESIGN=l2_bank view_arcs` | the partition's full-mode views against those of the other modes |
| `make rate_mux_window` | the delays behind the stop detector's race window |
| `make rate_restart rate_restart_case` | the PLL restart runs from stale and random rate-mux states, and their case |
| `make SCAN_STAGE=final scan_capture scan_capture_case` | load, capture and unload on the final netlists, and their case |

Stages rerun when the content of their inputs changes. `build/` holds every
result and is never committed.
