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
in [doc/integration.rst](doc/integration.rst), and the run records in
[runs/](runs/README.rst).

## Targets

Figures are from one uninterrupted `make signoff` on a clean checkout of
commit `5688811`, which rebuilt both levels from the committed scripts and
ran the sign-off command and the project's own checks on them. Sign-off
figures come from `signoff run` in that run, the others from the project's
own checks named in the last column. Figures that rest on the SRAMs' Liberty views are
as good as those views, which the kit ships for all three corners.

| target | specification | measured | source |
|---|---|---|---|
| throughput, all four banks | 14.7 GB/s | 14.72 GB/s | testbench `+test=workload` |
| read latency | at most 7 cycles | 4 cycles | testbench, every run |
| core-clock phase in 50 rate switches each way and 221 PLL starts | at least 3.9 ns | 4.348 ns | testbench `+test=rate_switch`, `+test=safe`, `make rate_restart` |
| requests or ring writes lost or repeated in rate switches | none | none | testbench `+test=rate_switch` |
| partition setup, full / safe / shift, slow with OCV | at least 0 | +0.528 / +5.87 / +13.27 ns | partition sign-off |
| partition hold, worst corner (fast) | at least 0 | +0.065 ns | partition sign-off |
| tile setup, worst mode at slow (partitions by their views) | at least 0 | +0.269 ns | tile sign-off |
| tile hold, worst mode and corner (partitions by their views) | at least 0 | +0.099 ns | tile sign-off |
| tile setup, full / safe / shift, slow, flat | at least 0 | +0.171 / +1.521 / +3.039 ns | `make flat_timing` |
| tile hold, flat, slow / fast | at least 0 | +0.327 / +0.065 ns | `make flat_timing` |
| partition utilization | 53% | 53.1% | partition sign-off, `make partition_utilization` |
| channels between partitions | at most 30 um | 20 um | tile floorplan |
| insertion delay across the tile, pll_clk / ref_clk leg | at most 5.1 ns | 3.888 / 3.806 ns | `make clock_skew` |
| insertion delay within a partition | at most 2.7 ns | 1.474 ns | `make check_clock` |
| skew across the tile, slow with OCV | at most 0.7 ns | 0.550 ns | `make clock_skew` |
| skew within a partition, slow with OCV | at most 0.5 ns (goal 0.35) | 0.215 ns | `make check_clock` |
| partition clock pins against each other and l2_clk | within 0.1 ns | 0.023 ns | `make clock_skew` |
| static IR drop, partition share | at most 1.5% | 0.045% | partition sign-off |
| static IR drop, tile share | at most 1.5% | 1.26% (15.1 mV) | tile sign-off |
| cells, partition (four placed) | about 16,000 each | 10,804 synthesized, 18,090 placed | partition sign-off |
| cells, top's own | about 14,000 | 4,608 synthesized, 9,037 placed | tile sign-off |
| cells, whole tile | about 78,000 | 81,397 placed | layouts |
| DRC and LVS, partition | clean | clean (kit deck with extra rules) | partition sign-off |
| DRC and LVS, tile | clean | clean (kit deck with extra rules) | tile sign-off |

## Status

The RTL was frozen at commit `ae34317`. Two changes were made after freeze,
each for a test that failed on the frozen design (design review, cases C1
and C3): the rate mux got a stop detector cleared by the level of `pll_clk`,
because restarts within the old detector's window put runts of 0.3 to 3.7 ns
on `l2_clk`, and the reset of `RATE` and `CAPTURE` is held off in test mode,
because a ring reset there restored the default burst. `FAIL_LOG_DEPTH` is 6.

Sign-off state, from `make signoff` on a clean checkout of commit `5688811`
(12 steps passed, 0 failed):

| level | verdict | run |
|---|---|---|
| `l2_bank` | SIGNOFF PASS, 27 checks passed | whole run in `make signoff`, 720 s |
| `l2_data_tile` | SIGNOFF PASS, 29 checks passed | whole run in `make signoff`, 2,491 s |

In that checkout no lock folder stood beside the project, so sign-off marked
`lock` and `record` not applicable. `lock` passes for both levels in the
working project, and `runs/signoff.csv` still holds the recorded whole runs
of the previous layouts (partition commit `65b446c`, tile `865954b`).

The project's own checks all passed in the same run: the testbench with its
twelve runs, the PLL restart runs from stale and random start states, the
scan flush through all 64 chains, the scan capture with load, burst and
unload on the final netlists, the scan-enable settle time, the four-state
reset check, flat timing in every mode at slow and fast, insertion delay and
skew, channel width and partition utilization. Each is seen to fail on its
case in `tests/cases/`, and `make signoff` runs the cases too.

Known weaknesses are listed in the run records: one mutant of the tile's
draw survives in each group (the scan codec's output gate, which no RTL run
can show because the chains are stitched only in layout, and the partition's
`pipeline_busy` term, whose BIST takeover timing the interface leaves open),
the gate-level runs put the partition netlist in all four banks at once,
power and IR drop at the tile rest on the partition's Liberty view, and the
fast-corner hold margins are thin (+0.065 ns in the partition and flat). The
stop detector's crossings are listed for sign-off as scheme `other`, which it
takes on their reason alone. A `pll_clk` edge within a flop's setup window of
the 4th `ref_clk` edge of a stop can still make a detector flop metastable.
The scan capture check compares its response against a pure shift and a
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
| `make handoff` | the hand-off views in `build/handoff/` |
| `make rate_restart rate_restart_case` | the PLL restart runs from stale and random rate-mux states, and their case |
| `make SCAN_STAGE=final scan_capture scan_capture_case` | load, capture and unload on the final netlists, and their case |

Stages rerun when the content of their inputs changes. `build/` holds every
result and is never committed.
