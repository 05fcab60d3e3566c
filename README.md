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

Figures are from the layouts built at commit `65b446c` (partition) and
`865954b` (tile, on the partition views of `65b446c`). Sign-off figures come
from `signoff run` on those layouts, the others from the project's own checks
named in the last column. Figures that rest on the SRAMs' Liberty views are
as good as those views, which the kit ships for all three corners.

| target | specification | measured | source |
|---|---|---|---|
| throughput, all four banks | 14.7 GB/s | 14.72 GB/s | testbench `+test=workload` |
| read latency | at most 7 cycles | 4 cycles | testbench, every run |
| core-clock phase in 50 rate switches each way | at least 3.9 ns | 4.348 ns | testbench `+test=rate_switch` |
| requests or ring writes lost or repeated in rate switches | none | none | testbench `+test=rate_switch` |
| partition setup, full / safe / shift, slow with OCV | at least 0 | +0.528 / +5.87 / +13.27 ns | partition sign-off |
| partition hold, worst corner (fast) | at least 0 | +0.065 ns | partition sign-off |
| tile setup, worst mode at slow (partitions by their views) | at least 0 | +0.268 ns | tile sign-off |
| tile hold, worst mode and corner (partitions by their views) | at least 0 | +0.097 ns | tile sign-off |
| tile setup, full / safe / shift, slow, flat | at least 0 | +0.174 / +1.357 / +1.828 ns | `make flat_timing` |
| tile hold, flat, slow / fast | at least 0 | +0.316 / +0.065 ns | `make flat_timing` |
| partition utilization | 53% | 53.1% | partition sign-off, `make partition_utilization` |
| channels between partitions | at most 30 um | 20 um | tile floorplan |
| insertion delay across the tile, pll_clk / ref_clk leg | at most 5.1 ns | 3.917 / 3.780 ns | `make clock_skew` |
| insertion delay within a partition | at most 2.7 ns | 1.474 ns | `make check_clock` |
| skew across the tile, slow with OCV | at most 0.7 ns | 0.530 ns | `make clock_skew` |
| skew within a partition, slow with OCV | at most 0.5 ns (goal 0.35) | 0.215 ns | `make check_clock` |
| partition clock pins against each other and l2_clk | within 0.1 ns | 0.023 ns | `make clock_skew` |
| static IR drop, partition share | at most 1.5% | 0.045% | partition sign-off |
| static IR drop, tile share | at most 1.5% | 1.26% (15.2 mV) | tile sign-off |
| cells, partition (four placed) | about 16,000 each | 10,804 synthesized, 18,090 placed | partition sign-off |
| cells, top's own | about 14,000 | 4,623 synthesized, 9,029 placed | tile sign-off |
| cells, whole tile | about 78,000 | 81,389 placed | layouts |
| DRC and LVS, partition | clean | clean (kit deck with extra rules) | partition sign-off |
| DRC and LVS, tile | clean | clean (kit deck with extra rules) | tile sign-off |

## Status

The RTL is frozen as of commit `ae34317`: from then on an RTL change needs a
reason from a report, a review or a failing test. `FAIL_LOG_DEPTH` is 6, the
depth that comes nearest the planned partition size (see the plan).

Sign-off state, from the whole runs of `signoff run` on the layouts above:

| level | verdict | run |
|---|---|---|
| `l2_bank` | SIGNOFF PASS, 28 checks passed | whole run with `--record`, layout of commit `65b446c` |
| `l2_data_tile` | SIGNOFF PASS, 30 checks passed | whole run with `--record`, layout of commit `865954b` |

The project's own checks all pass on those layouts: the testbench with its
twelve runs, the rate-switch run, the scan flush through all 64 chains, the
scan-enable settle time (9.3 ns against 139 ns), the four-state reset check,
flat timing in every mode at slow and fast, insertion delay and skew, channel
width and partition utilization (`make signoff` runs them all, and each is
seen to fail on its case in `tests/cases/`).

Both verdicts come from layouts that make built from the committed scripts,
each stage in turn, and the project's checks were run on them by their own
targets. One uninterrupted `make signoff` from a clean checkout, which does
all of this in one go, was not run. The partition's hold margin at the fast
corner is thin (+0.065 ns).

Known weaknesses are listed in the run records: three mutants of the
partition's draw and two of the tile's survive because no port shows them
(the scan codec's output gate at RTL, where the chains are not stitched, and
BIST takeover timing that the interface leaves open), the gate-level runs
put the partition netlist in all four banks at once, and power and IR drop at
the tile rest on the partition's Liberty view.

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

Stages rerun when the content of their inputs changes. `build/` holds every
result and is never committed.
