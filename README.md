# Sarria-MBIST: L2 data-array tile

The L2 data-array tile of a radiation-tolerant quad-core space processor, in
IHP SG13G2 at 115 MHz (slow corner, 1.08 V, 125 C), with a 125 MHz grade of
the same design. It stores four banks of 512 rows of 256 data bits with
SEC-DED, tests its 20 SRAMs at speed with a programmable March BIST, and
carries full scan behind an 8-channel XOR codec. One hardened bank partition,
`l2_bank`, is placed four times under the top level `l2_data_tile`, whose
L-shaped outline leaves the northeast quarter to the L2 controller.

![Tile layout](doc/l2_data_tile.png)

The routed tile above and the 125 MHz grade's release 2.1 below (`make
DESIGN=l2_data_tile picture`, partitions in [doc/l2_bank.png](doc/l2_bank.png)
and [doc/l2_bank_125_spare.png](doc/l2_bank_125_spare.png)).
Two partitions stand in the northwest quarter and two, turned, in the
southeast. The top logic sits in the southwest by the west and south pins.

![Tile layout of release 2.1](doc/l2_data_tile_125_spare.png)

The specification is in [doc/plan.rst](doc/plan.rst) (floorplan, clocking,
resets, derived sizes) and [doc/interface.rst](doc/interface.rst) (ports,
registers, ring packets, what every request does). See also the
[design review](doc/design_review.rst), the
[integration notes](doc/integration.rst), the timing exceptions
([115 MHz](doc/exceptions.rst), [125 MHz](doc/exceptions_125.rst)), the
[run records](runs/README.rst), and the [release history](runs/history.rst)
with every release's figures and the open points in full.

## Targets

Release 1.2 (`eb04143`, [record](runs/release-1.2.rst)) is the current
release at 115 MHz. Release 2.1 (`c0ff345`, [record](runs/release-2.1.rst)) is
the current release of the 125 MHz grade and its tape-out base: 2.0's sources
laid out again with spare cells, so that later changes are made in metal
alone. Release 2.0 (`0b6c21b`) and its column are in the
[release history](runs/history.rst). Sign-off figures of 2.1 come from the
whole runs of `l2_bank_125_spare` and `l2_data_tile_125_spare` on the working
build (run record [Layouts of release 2.1](runs/l2-125-spare-layouts.rst)),
the others from the project's checks in the last column.

| target | specification | 1.2 at 115 MHz | 125 MHz grade (release 2.1) | source |
|---|---|---|---|---|
| throughput, all four banks | 14.7 GB/s (125 MHz: 15.99 GB/s) | 14.72 GB/s | 16.0 GB/s | testbench `+test=workload` |
| read latency | at most 7 cycles | 4 cycles | 4 cycles | testbench, every run |
| core-clock phase in 50 rate switches each way and 221 PLL starts | at least 3.9 ns | 4.348 ns | 4.000 ns in the bench; 3.975 ns at the pin from the layout (3.725 ns cross-derated, listed) | testbench `+test=rate_switch`, `+test=safe`, `make rate_restart` |
| core-clock phase with `pll_clk` stopped at every edge of a switch | at least 3.9 ns | 4.348 ns, 0 of 2,760 restarts fail | 4.000 ns, 0 of 2,940 restarts fail | `make eco2_rate_switch_stop` (2.1: `make g21_checks`) |
| requests or ring writes lost or repeated in rate switches | none | none | none | testbench `+test=rate_switch` |
| partition setup, full / safe / shift, slow with OCV | at least 0 | +0.497 / +5.86 / +13.26 ns | +0.112 / +6.03 / +13.43 ns | partition sign-off |
| partition hold, worst corner (fast) | at least 0 | +0.065 ns | +0.133 ns | partition sign-off |
| tile setup, full / safe / shift at slow (partitions by their views) | at least 0 | +0.310 / +3.09 / +3.54 ns | +0.726 / +2.43 / +2.47 ns | tile sign-off |
| tile hold, worst mode and corner (partitions by their views) | at least 0 | +0.077 ns (shift, fast) | +0.068 ns (shift, fast) | tile sign-off |
| rate mux gating hold, full / safe at fast | at least 0 | +0.143 / +0.136 ns | +0.145 / +0.127 ns | tile sign-off |
| tile setup, full / safe / shift, slow, flat | at least 0 | +0.214 / +2.292 / +3.492 ns | +0.112 / +1.281 / +1.416 ns | `make flat_timing` |
| tile hold, flat, slow / fast | at least 0 | +0.270 / +0.065 ns | +0.249 / +0.068 ns | `make flat_timing` |
| partition utilization | 53% | 53.1% | 52.8% (52.85%) | partition sign-off, `make partition_utilization` |
| channels between partitions | at most 30 um | 20 um | 20 um | `make channel_width` |
| insertion delay across the tile, pll_clk / ref_clk leg | at most 5.1 ns | 3.816 / 3.662 ns | 3.916 / 3.818 ns | `make clock_skew` |
| insertion delay within a partition, in the tile (partition alone) | at most 2.7 ns | 1.525 ns (1.500 ns) | 1.463 ns (1.440 ns) | `make clock_skew` (`make check_clock`) |
| skew across the tile, slow with OCV | at most 0.7 ns | 0.495 ns | 0.519 ns | `make clock_skew` |
| skew within a partition, in the tile (partition alone), slow with OCV | at most 0.5 ns (goal 0.35) | 0.304 ns (0.242 ns) | 0.288 ns (0.242 ns) | `make clock_skew` (`make check_clock`) |
| partition clock pins against each other and l2_clk | within 0.1 ns | 0.047 ns | 0.046 ns | `make clock_skew` |
| static IR drop, partition share | at most 1.5% | 0.045% | 0.068% (limit 1.0%) | partition sign-off |
| static IR drop, tile share | at most 1.5% | 1.34% (16.0 mV) | 0.63% (7.6 mV, limit 2.0%), fed at the outline | tile sign-off |
| outline, partition / tile bounding square | at most 1,991,000 / 18,440,000 um2 | 1,990,624 / 18,439,123 um2 | 1,990,624 / 18,439,123 um2 | sign-off goals |
| cells, partition (four placed) | about 16,000 each | 10,903 synthesized, 18,138 placed | 10,752 synthesized, 18,203 placed with 48 spares | partition sign-off |
| cells, top's own | about 14,000 | 4,600 synthesized, 9,381 placed | 4,600 synthesized, 9,313 placed with 50 spares | tile sign-off |
| DRC and LVS, partition and tile | clean | clean | clean | sign-off |

## Building and sign-off

The repository needs the IHP SG13G2 PDK under `$PDK_ROOT`, the flow platform
under `$FLOW_HOME`, and the tools that [tools/README.rst](tools/README.rst)
lists with the step each one runs: synthesis, layout, simulation and
equivalence tools, OpenROAD and KLayout for pictures and the GDS merge,
Verilator, and the sign-off command `signoff`, which the project needs and
does not contain. Every call of a tool goes through `tools/`.

| command | what it does |
|---|---|
| `make ci` | the test command: RTL testbench with mutants, partition flow through placement with its checks, both levels' constraints, equivalence, four-state reset check, the rate mux's restarts and stops inside a switch on the 1.2 sources, and the 125 MHz grade's partition placement with both levels' early checks |
| `make DESIGN=l2_bank all` | the partition from synthesis to GDS, picture and hand-off views |
| `make DESIGN=l2_data_tile all` | the tile, on the partition's views |
| `make signoff` | release 2.1: both levels of the grade with spare cells to GDS, sign-off of `l2_bank_125_spare` and `l2_data_tile_125_spare`, and the project's own checks on them, the spare reach and IR feed checks included |
| `make g21_checks` | the project's own checks of the grade on the built 2.1 layouts (`make g125_checks` on 2.0's) |
| `make signoff_2_0` | release 2.0, as `make signoff` ran it at 2.0 |
| `make signoff_1_2` | release 1.2: the layouts of 1.0.1, the ECOs of 1.1 and 1.2, sign-off of `l2_bank_eco` and `l2_data_tile_eco2` and the project's own checks |

A release is signed off by one `make signoff SIGNOFF_ARGS=--release` on a
clean checkout of its commit, with the locked limits beside the project. The
other targets are listed in the [release history](runs/history.rst). Stages
rerun when the content of their inputs changes. `build/` holds every result
and is never committed.

## Open

Listed in release 2.1:

- The `l2_clk` phases at the pin are 3.975 ns and more with one derate on
  both edges, the interface's reading of its 3.9 ns bound. Cross-derated,
  the high phase is 3.725 ns at slow, a listed miss until the requirement's
  reading is settled. The input duty must be 49.06% to 51.29%. The bench
  prints 4.000 ns, since no run has delays.
- Thin margins: the SRAM read path and the flat tile keep +0.112 ns at slow,
  and the tile's hold is +0.068 ns.
- The stop detector's race window is -0.23 to +0.77 ns at slow on 2.1. Its
  metal-only fix (release 2.1.1) is not yet made. The partition bench's
  ERROR_ROW test returns to 8.696 ns after its scan step, since the bench is
  locked.
- The scan codec's spare group reaches its spread cells from 384 to 416 um
  (bound 500 um).
- `make signoff_1_1` and `make signoff_1_0_1` were not run again for 2.1.

Known weaknesses, each in full in the history:

- The stop detector's race with a `pll_clk` restart can put a runt on
  `l2_clk`, and a runt stop flag could miss 1.2's new clear. Neither can be
  simulated.
- Checks that need probes inside the rate mux run in the project's RTL runs
  only. Sign-off counts the codec output gate and, at a release, partition
  mutants as survivors. The reference synthesis of 1.2, used only as the
  golden netlist, reports -0.88 ns on the stop flag's path.
- The tile's power, IR drop and timing model rest on the partition's views,
  and the model is pessimistic on the bank ports by 0.06 to 0.28 ns. Hold at
  fast is thin on 1.2 (+0.065 ns, +0.077 ns at the tile).
- The ERROR_ROW tests run on the partition bench only, the scan capture check
  has no ATPG prediction, and only the 2.1 layouts hold spare cells.
