# The tile after its third late change by ECO (release 1.3: scan_en qualified by test_mode, the
# resets of the core and the ring node asserted at a clock edge, and the ring node's response
# holding registers without reset), signed off on the 1.3 sources, 1.1's changed partition and the
# top changed a third time, with 1.2's final top as its start.
include = "signoff/l2_data_tile_eco2.limits.toml"
design = "designs/l2_data_tile_eco3.json"
# The tile is 18 mm2 with 81,000 cells, so every tool gets three times its usual time.
patience = 3

[files]
synth = "build/eco3/l2_data_tile/synth/l2_data_tile.v"
def = "build/eco3/l2_data_tile/layout/l2_data_tile.def"
gds = "build/eco3/l2_data_tile/layout/l2_data_tile.gds"

[[mode]]
name = "full"
sdc = ["build/eco3/src/constraints/l2_data_tile/full.sdc"]

[[mode]]
name = "safe"
sdc = ["build/eco3/src/constraints/l2_data_tile/safe.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco3/src/constraints/l2_data_tile/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "l2_bank"
lef = "build/eco/l2_bank/views/l2_bank.lef"
gds = "build/eco/l2_bank/layout/l2_bank.gds"
lib = { slow = "build/eco/l2_bank/views/l2_bank_slow.lib", typical = "build/eco/l2_bank/views/l2_bank_typ.lib", fast = "build/eco/l2_bank/views/l2_bank_fast.lib" }
model = ["build/eco/src/rtl/cells/*.sv", "build/eco/src/rtl/bank/*.sv"]
report = "build/signoff/l2_bank_eco/report.json"

# In test mode the reset ports reach the reset pins straight through the synchronizers'
# bypass muxes, and change only while the clocks are stopped. Full mode leaves test_mode
# free, so there the bypass is live; this entry comes before the reset entry so that it
# takes those paths.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["full"]
reason = "test-mode reset bypass: the reset ports act directly only while the clocks are stopped"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "released through a two-flop reset synchronizer in each domain. core_rst_n is asserted at a clock edge into the top's core registers, the partitions and the ring side of both ring FIFOs; ring_rst_n is asserted at a clock edge into the ring node and the clock registers, and asynchronously only into the ring node's output register (ring_out_valid, ring_out_data), so that the ring goes quiet as ring_rst_n falls and no register samples another reset domain's register while that one clears asynchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_registers.rate_select", "u_registers.core_ready", "u_request_fifo.read_gray", "u_request_fifo.write_gray", "u_response_fifo.read_gray", "u_response_fifo.write_gray"]
reason = "RATE into each rate-mux leg, the core's ready flag into the ring side, and the Gray pointers of both ring FIFOs, each through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["pll_clk"]
to = ["u_rate_mux.high_seen", "u_rate_mux.low_seen"]
reason = "the rate mux stop detector: each level of pll_clk clears the ref_clk shift register that counts the other level, so a flag rises only after pll_clk has stood still for 4 ref_clk edges; a release meets a first stage whose D is constant"

[[crossing]]
scheme = "other"
from = ["u_rate_mux.high_seen[3]", "u_rate_mux.low_seen[3]"]
to = ["u_rate_mux.pll_enable", "u_rate_mux.pll_free"]
reason = "the stop flag clears the pll_clk leg's enable and release flag asynchronously; it rises only while pll_clk has stood still for 60 ns and falls only with a pll_clk edge, where the flops' D equals their reset value or either value is safe. A restart edge of a low stop, with the pll_clk leg on, from 0.27 ns before to 0.49 ns after the 4th ref_clk edge (slow; -0.11 to +0.21 ns at fast) can put a runt on l2_clk: a listed weakness, analysed in the plan under Stop detector window"

[[crossing]]
scheme = "other"
from = ["u_rate_mux.high_seen[3]", "u_rate_mux.low_seen[3]"]
to = ["u_rate_mux.u_ref_off_pll_sync.first", "u_rate_mux.u_ref_off_pll_sync.q"]
reason = "the stop flag clears the pll_clk leg's synchronizer of the ref_clk leg's state to 'off' asynchronously. The first stage's D is ref_enable, so the reason of the entry above does not hold; the release follows a pll_clk edge instead. After a low stop the same rise clocks the synchronizer (removal margin +1.34 ns at slow, +0.51 ns at fast, with uncertainty), after a high stop the next rise comes half a period later (recovery +2.76 and +3.56 ns). At the first rise after the release the second stage samples the first stage's cleared value, which is its own clear value, so only the first stage can go metastable, with a period to settle before the second samples it. A runt flag near the detector's own window can clear the enable and release flags and miss this one: an estimated restart band of -0.27 to -0.10 ns at slow, listed in the plan under Stop detector window"

# Each mode now leaves its running leg's enable free, so the timer follows each enable into
# the other leg's synchronizer, which the case values hid before.
[[crossing]]
scheme = "synchroniser"
from = ["u_rate_mux.pll_enable", "u_rate_mux.ref_enable"]
reason = "each rate-mux leg's enable reaches the other leg through a two-flop synchronizer in that leg's clock (u_pll_on_ref_sync, u_ref_off_pll_sync), so a leg opens only after it has seen the other one shut"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.memory", "u_response_fifo.memory"]
reason = "ring FIFO entries, read only once the write pointer has passed its synchronizer into the reading domain"

[[crossing]]
scheme = "static"
from = ["u_clock_registers.capture_pulses", "u_clock_registers.capture_settle"]
reason = "CAPTURE is written on the ring side only outside test mode, so it stands still while the clock controller counts a burst"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode changes only between mission use and test, with the clocks stopped"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["full", "safe"]
reason = "the scan channels carry data only while the chains shift, which shift mode times"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched after the first placement, so the chain tails reach the compactor only in the layout"


# The ECO adds its cells beside the old ones and moves no start cell, and 1.2's ports, pins, order
# and outline stand. Its clock tree gains one leaf and two sinks.
[frozen]
start = "build/eco2/l2_data_tile/layout/l2_data_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_ring_leaf", "u_ring_output_reset_sync.first$_DFF_PN0_", "u_ring_output_reset_sync.second$_DFF_PN0_"]
reason = "the ECO's own list (eco_changes.txt): the two flops of the new synchronizer of the ring node's output register (u_ring_output_reset_sync) are new sinks of the ring side's tree, and since every leaf of the ring node's flops already drives eight sinks, they hang on a new leaf inverter (eco_ring_leaf, sg13g2_inv_8) on the parent net of the old ring reset synchronizer's leaf, which had six leaves"
