# Sarria-MBIST: L2 data-array tile

The L2 data-array tile of a radiation-tolerant quad-core space processor, in
IHP SG13G2 at 115 MHz (slow corner, 1.08 V, 125 C), with a 125 MHz grade of
the same design and a derivative with banks of twice the depth (release
3.0). It stores four banks of 512 rows of 256 data bits with SEC-DED (1,024
rows in the derivative), tests its 20 SRAMs at speed with a programmable
March BIST, and carries full scan behind an 8-channel XOR codec. One hardened bank partition,
`l2_bank`, is placed four times under the top level `l2_data_tile`, whose
L-shaped outline leaves the northeast quarter to the L2 controller.

<img src="doc/l2_data_tile_1024.png" alt="Tile layout of the 1,024-row derivative" width="400">

The routed tile of the 1,024-row derivative (release 3.0) above, drawn by
`make picture` in its build tree. Two partitions stand in the northwest
quarter and two, turned, in the southeast, and the top logic sits in the
southwest by the west and south pins. The other layouts are linked here: the
115 MHz tile and partition of 1.2 ([doc/l2_data_tile.png](doc/l2_data_tile.png),
[doc/l2_bank.png](doc/l2_bank.png)), the 125 MHz grade's release 2.1
([doc/l2_data_tile_125_spare.png](doc/l2_data_tile_125_spare.png),
[doc/l2_bank_125_spare.png](doc/l2_bank_125_spare.png)), the rate mux region
that release 2.1.1 changes in metal alone
([doc/l2_data_tile_125_metal_region.png](doc/l2_data_tile_125_metal_region.png)),
and the derivative's partition ([doc/l2_bank_1024.png](doc/l2_bank_1024.png)).

The specification is in [doc/plan.rst](doc/plan.rst) (floorplan, clocking,
resets, derived sizes) and [doc/interface.rst](doc/interface.rst) (ports,
registers, ring packets, what every request does). See also the
[design review](doc/design_review.rst), the
[integration notes](doc/integration.rst), the timing exceptions
([115 MHz](doc/exceptions.rst), [125 MHz](doc/exceptions_125.rst),
[2.1.1](doc/exceptions_2_1_1.rst)), the
[run records](runs/README.rst), and the [release history](runs/history.rst)
with every release's figures and the open points in full.

## Targets

Release 3.0, the 1,024-row derivative (128 KiB at 115 MHz, modules
`l2_bank_1024` and `l2_data_tile_1024`), is the current release
([plan](doc/plan_1024.rst), [interface](doc/interface_1024.rst)). Its column
gives the release run of `33db520` ([record](runs/release-3.0.rst)): the
sign-off of both levels and the derivative's own checks (`make
d30_partition_checks`, `make d30_tile_checks`, `make d30_layout_checks`,
`make d30_runt_sim`, `make d30_tests`) on the layouts and RTL that it built.
Its records are [the start](runs/release-3.0-start.rst),
[the SRAM clock offset](runs/l2_bank_1024-sram-offset.rst),
[the tile floorplan and bank ports](runs/l2_data_tile_1024-floorplan.rst),
[the stop latch](runs/l2_data_tile_1024-stop-latch.rst),
[the closure by class of violation](runs/release-3.0-closure.rst) and
[the reset domains and scan enable](runs/reset-domains-and-scan-enable.rst).

Release 1.2 (`eb04143`, [record](runs/release-1.2.rst)) at 115 MHz and
release 2.1.1 (`53e278d`, [record](runs/release-2.1.1.rst)) of the 125 MHz
grade (2.1's layouts with the top changed in metal and vias alone,
[run record](runs/release-2.1.1-eco.rst)) read `scan_en` in mission use,
could answer a read with the rest of a response that a ring reset cut, and
let registers sample neighbours of another reset domain that cleared
asynchronously. Releases 1.3 and 2.1.2 mend all three by one ECO of each
released top, with the partitions unchanged: their columns are 1.2's and
2.1.1's released figures, and the
[run record](runs/reset-domains-and-scan-enable.rst) gives what the ECO
changed. Release 2.1.2 is released by the clean-checkout run of `33db520`
([record](runs/release-2.1.2.rst)) and release 1.3 by that of `f31ee59`
([record](runs/release-1.3.rst)), both levels SIGNOFF PASS in each, and each
changed top byte for byte the working build's. Release 2.1 (`c0ff345`,
[record](runs/release-2.1.rst)) is the grade's tape-out base, and every
release is in the [release history](runs/history.rst).

| target | specification | 1.2 at 115 MHz (1.3 by ECO) | 125 MHz grade, 2.1.1 (2.1.2 by ECO) | 3.0, 1,024 rows | source |
|---|---|---|---|---|---|
| throughput, all four banks | 14.7 GB/s (125 MHz: 15.99 GB/s) | 14.72 GB/s | 16.0 GB/s | 14.72 GB/s | testbench `+test=workload` |
| read latency | at most 7 cycles | 4 cycles | 4 cycles | 4 cycles | testbench, every run |
| core-clock phase in 50 rate switches each way and 221 PLL starts | at least 3.9 ns | 4.348 ns | 4.000 ns in the bench; 3.977 ns at the pin from the layout (3.724 ns cross-derated, listed) | 4.348 ns in the bench; 4.328 ns at the pin from the layout (4.061 ns cross-derated) | testbench `+test=rate_switch`, `+test=safe`, `make rate_restart` |
| core-clock phase with `pll_clk` stopped at every edge of a switch | at least 3.9 ns | 4.348 ns, 0 of 2,760 restarts fail | 4.000 ns, 0 of 2,940 restarts fail | 4.348 ns, 0 of 2,760 restarts fail (RTL) | `make eco2_rate_switch_stop` (2.1.1: step *pll_clk stopped in a switch* of `make signoff`) |
| restart edge that gives a runt on `l2_clk` (`pll_clk` stopped low 60 to 80 ns, leg on) | none (3.9 ns from any state) | -0.27 to +0.49 ns | +0.699 to +0.914 ns at slow, +0.288 to +0.375 ns at fast (2.1: -0.234 to +0.770 ns), listed | +0.554 to +0.662 ns at slow, +0.229 to +0.276 ns at fast (0.109 / 0.047 ns wide), listed | step *rate mux window*, `make g211_runt_sim` |
| requests or ring writes lost or repeated in rate switches | none | none | none | none | testbench `+test=rate_switch` |
| partition setup, full / safe / shift, slow with OCV | at least 0 | +0.497 / +5.86 / +13.26 ns | +0.112 / +6.03 / +13.43 ns | +0.274 / +0.650 / +0.451 ns | partition sign-off |
| partition hold, worst corner (fast) | at least 0 | +0.065 ns | +0.133 ns | +0.142 ns | partition sign-off |
| tile setup, full / safe / shift at slow (partitions by their views) | at least 0 | +0.310 / +3.09 / +3.54 ns | +0.726 / +2.43 / +2.47 ns | +1.73 / +3.25 / +2.65 ns | tile sign-off |
| tile hold, worst mode and corner (partitions by their views) | at least 0 | +0.077 ns (shift, fast) | +0.057 ns (full, fast: the stop latch's gating check) | +0.025 ns (full, fast: the stop latch's gating check) | tile sign-off |
| rate mux gating hold, full / safe at fast | at least 0 | +0.143 / +0.136 ns | +0.057 (allow pin, from the stop latch) / +0.127 ns | +0.025 (allow pin) / +0.138 ns | tile sign-off |
| tile setup, full / safe / shift, slow, flat | at least 0 | +0.214 / +2.292 / +3.492 ns | +0.112 / +1.281 / +1.416 ns | +0.274 / +2.099 / +2.649 ns | `make flat_timing` |
| tile hold, flat, slow / fast | at least 0 | +0.270 / +0.065 ns | +0.231 / +0.057 ns | +0.133 / +0.025 ns | `make flat_timing` |
| partition utilization | 53% | 53.1% | 52.8% (52.85%) | 61.0% (target 61%) | partition sign-off, `make partition_utilization` |
| channels between partitions | at most 30 um | 20 um | 20 um | 20 um | `make channel_width` |
| insertion delay across the tile, pll_clk / ref_clk leg | at most 5.1 ns | 3.816 / 3.662 ns | 3.917 / 3.818 ns | 4.206 / 3.895 ns | `make clock_skew` |
| insertion delay within a partition, in the tile (partition alone) | at most 2.7 ns | 1.525 ns (1.500 ns) | 1.463 ns (1.440 ns) | 1.721 ns (1.704 ns) | `make clock_skew` (`make check_clock`) |
| skew across the tile, slow with OCV | at most 0.7 ns | 0.495 ns | 0.519 ns | 0.649 ns (0.771 ns with the SRAM clock pins) | `make clock_skew` |
| skew within a partition, in the tile (partition alone), slow with OCV | at most 0.5 ns (goal 0.35) | 0.304 ns (0.242 ns) | 0.288 ns (0.242 ns) | 0.291 ns (0.229 ns); 0.580 (0.478) ns with the SRAM clock pins | `make clock_skew` (`make check_clock`) |
| partition clock pins against each other and l2_clk | within 0.1 ns | 0.047 ns | 0.046 ns | 0.087 ns | `make clock_skew` |
| static IR drop, partition share | at most 1.5% | 0.045% | 0.068% (limit 1.0%) | 0.057% | partition sign-off |
| static IR drop, tile share | at most 1.5% | 1.34% (16.0 mV) | 0.63% (7.6 mV, limit 2.0%), fed at the outline | 0.98% (11.7 mV), fed at the outline | tile sign-off |
| outline, partition / tile bounding square | at most 1,991,000 / 18,440,000 um2 | 1,990,624 / 18,439,123 um2 | 1,990,624 / 18,439,123 um2 | 2,575,654 / 22,828,520 um2 (goals 2,576,000 / 22,829,000) | sign-off goals |
| cells, partition (four placed) | about 16,000 each | 10,903 synthesized, 18,138 placed | 10,752 synthesized, 18,203 placed with 48 spares | 10,794 synthesized, 17,874 placed with 48 spares | partition sign-off |
| cells, top's own | about 14,000 | 4,600 synthesized, 9,381 placed | 4,629 synthesized (reference of the 2.1.1 sources), 9,313 placed with 50 spares, 2 of them in use | 4,545 synthesized, 9,254 placed with 50 spares | tile sign-off |
| DRC and LVS, partition and tile | clean | clean | clean | clean | sign-off |

## Building and sign-off

The repository needs the IHP SG13G2 PDK under `$PDK_ROOT`, the flow platform
under `$FLOW_HOME`, and the tools that [tools/README.rst](tools/README.rst)
lists with the step each one runs: synthesis, layout, simulation and
equivalence tools, OpenROAD and KLayout for pictures and the GDS merge,
Verilator, and the sign-off command `signoff`, which the project needs and
does not contain. Every call of a tool goes through `tools/`.

| command | what it does |
|---|---|
| `make ci` | the test command: RTL testbench with mutants, partition flow through placement with its checks, both levels' constraints, equivalence, four-state reset check, the rate mux's restarts and stops inside a switch on the 1.2 and 2.1.1 sources, the 125 MHz grade's partition placement with both levels' early checks, and release 3.0's bench in short runs, its rate mux restarts, its reset crossing check and its partition through placement with its early checks |
| `make DESIGN=l2_bank all` | the partition from synthesis to GDS, picture and hand-off views |
| `make DESIGN=l2_data_tile all` | the tile, on the partition's views |
| `make d30_partition`, `make d30_tile_gds` | release 3.0's partition from synthesis to its views, then its top to GDS, in `build/d30` |
| `make signoff` | release 3.0 (also `make signoff_3_0`, the steps of `make d30_signoff_steps`): both levels of the derivative from synthesis, their sign-off, and the derivative's checks and tests, the reset crossing check and the scan enable gate check included |
| `make signoff_2_1_2` | release 2.1.2: 2.1's layouts against the digest of 2.1's release, 2.1.1's metal-only change, the ECO of the resets and scan enable on that top, sign-off of `l2_bank_125_spare` and `l2_data_tile_125_reset`, and the grade's checks on the changed top |
| `make signoff_1_3` | release 1.3: 1.2's chain of layouts and ECOs, the ECO of the resets and scan enable on 1.2's top, sign-off of `l2_bank_eco` and `l2_data_tile_eco3`, and 1.2's checks on the changed top |
| `make signoff_2_1_1` | release 2.1.1, as `make signoff` ran it at 2.1.1 |
| `make signoff_2_1` | release 2.1, as `make signoff` ran it at 2.1 |
| `make g21_checks` | the project's own checks of the grade on the built 2.1 layouts (`make g125_checks` on 2.0's) |
| `make signoff_2_0` | release 2.0, as `make signoff` ran it at 2.0 |
| `make signoff_1_2` | release 1.2: the layouts of 1.0.1, the ECOs of 1.1 and 1.2, sign-off of `l2_bank_eco` and `l2_data_tile_eco2` and the project's own checks |

A release is signed off by one `make signoff SIGNOFF_ARGS=--release` on a
clean checkout of its commit, with the locked limits beside the project. The
other targets are listed in the [release history](runs/history.rst). Stages
rerun when the content of their inputs changes. `build/` holds every result
and is never committed.

## Open

Release 3.0 (the 1,024-row derivative), released by the run of `33db520`:

- Thin: the tile's hold is +0.025 ns, the stop latch's gating check at the
  allow pin at fast, which falls as the lead grows; `pll_enable`'s removal at
  fast is +0.230 ns (2.1.1: +0.257 ns).
- The view arc check of 1.x and 2.x compares value lists without their
  breakpoints and keys arcs without their conditions, so about a third of the
  tables were never compared. The derivative's copy is fixed; the 1.x and
  2.x releases were signed off with the old one.
- The mutant that holds `test_mode` at 0 in the scan codec's output gate
  survives at both levels' sign-off. The RTL has no chains (the layout
  stitches them), so its `scan_out` is 0 in every state and no RTL test can
  tell the mutant apart, as in 1.2 and 2.x.

The reset and scan enable mend (1.3, 2.1.2 and 3.0):

- Equivalence and sign-off's `rtl` check hold `scan_en` at 0, so the gate's
  effect in mission use rests on the bench runs `scan_en_mission` (and on
  1.3's final netlist), and on the layout check of the gate. Both new runs
  are in the project's bench targets only, since sign-off takes twelve runs.
- The reset crossing check is structural: it reads which register samples
  which through logic, not whether the source can change then. By
  reasoning, not by a test: when a core reset falls, the ring side's pointer
  synchronizers can see the core side's pointers go to 0 for up to two
  `ring_clk` edges before their own reset, and a count read then is wrong
  for a cycle. An unload starts only on a whole response and ends only on its
  eighth byte, so such a cycle cannot complete a response.
- 1.3's hand-off manifest does not list the top's new chain list.

Listed in release 2.1.1, and true of 2.1.2 (its window is in the run record of the mend):

- The stop detector's race is narrowed, not closed. A `pll_clk` that stops
  low for 60 to 80 ns with its leg on and restarts +0.699 to +0.914 ns after
  the 4th `ref_clk` edge (slow; +0.288 to +0.375 ns at fast) still gives a
  runt on `l2_clk`, against the interface's 3.9 ns bound. On 2.1 the window
  was -0.234 to +0.770 ns. The latch's clock leads the leg gate's by too
  little for metal to close it.
- The `l2_clk` phases at the pin are 3.977 ns and more with one derate on
  both edges. Cross-derated, the high phase is 3.724 ns at slow, a listed
  miss until the requirement's reading is settled. The input duty must be
  49.04% to 51.29%. The cross-derated phase and the `pll_clk` insertion are
  1 ps worse than on 2.1, from the coupling of the changed nets.
- Thin margins: the SRAM read path and the flat tile keep +0.112 ns at slow,
  and the tile's hold is +0.057 ns, the stop latch's gating check at fast.
- The scan codec's spare group reaches its spread cells from 384 to 416 um
  (bound 500 um).
- `make signoff_1_2`, `make signoff_2_0`, `make signoff_1_1` and
  `make signoff_1_0_1` were not run again for 2.1.1.

Known weaknesses, each in full in the history and the run record of 2.1.1:

- A runt stop flag could split the clears on 2.1 for restarts in a band of
  about 0.17 ns at slow. On 2.1.1 the flag is whole outside the latch's
  aperture of 15 ps (slow). The band is an estimate from the cells' minimum
  clear pulse.
- Checks that need probes inside the rate mux run in the project's RTL runs
  only. Sign-off counts the codec output gate and, at a release, partition
  mutants as survivors. The reference synthesis of 1.2, used only as the
  golden netlist, reports -0.88 ns on the stop flag's path.
- The tile's power, IR drop and timing model rest on the partition's views,
  and the model is pessimistic on the bank ports by 0.06 to 0.28 ns. Hold at
  fast is thin on 1.2 (+0.065 ns, +0.077 ns at the tile).
- The ERROR_ROW tests run on the partition bench only, the scan capture check
  has no ATPG prediction, and only the 2.1 and 2.1.1 layouts hold spare
  cells.
