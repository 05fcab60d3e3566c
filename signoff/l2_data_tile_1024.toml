# The tile of release 3.0, the 1,024-row derivative, laid out from synthesis in its own build
# tree on the derivative's partition.
include = "signoff/l2_data_tile_1024.limits.toml"
design = "designs/l2_data_tile_1024.json"
# The tile is 22.8 mm2 across its bounding square, so every tool gets three times its usual time.
patience = 3

[files]
synth = "build/d30/work/l2_data_tile/synth/l2_data_tile_1024.v"
def = "build/d30/work/l2_data_tile/final/l2_data_tile_1024.def"
gds = "build/d30/work/l2_data_tile/final/l2_data_tile_1024.gds"

[[mode]]
name = "full"
sdc = ["build/d30/src/constraints/l2_data_tile/full.sdc"]

[[mode]]
name = "safe"
sdc = ["build/d30/src/constraints/l2_data_tile/safe.sdc"]

[[mode]]
name = "shift"
sdc = ["build/d30/src/constraints/l2_data_tile/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "l2_bank_1024"
lef = "build/d30/work/l2_bank/views/l2_bank_1024.lef"
gds = "build/d30/work/l2_bank/final/l2_bank_1024.gds"
lib = { slow = "build/d30/work/l2_bank/views/l2_bank_1024_slow.lib", typical = "build/d30/work/l2_bank/views/l2_bank_1024_typ.lib", fast = "build/d30/work/l2_bank/views/l2_bank_1024_fast.lib" }
model = ["build/d30/src/rtl/cells/*.sv", "build/d30/src/rtl/bank/*.sv"]
report = "build/signoff/l2_bank_1024/report.json"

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
reason = "released through a two-flop reset synchronizer in each domain, and asserted at an edge of that domain's clock too, because registers of the other reset domains sample the registers that it clears. Only the ring node's output register takes ring_rst_n asynchronously, through a synchronizer of its own, and no register samples it"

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
from = ["u_rate_mux.low_seen[3]"]
to = ["u_rate_mux.u_low_stop_latch.u_cell"]
reason = "the low stop's term into the stop latch u_rate_mux.u_low_stop_latch, open while pll_clk is low: the term rises only after pll_clk has stood low for 4 ref_clk edges, and a term that rises while pll_clk is high is held out until the next fall, when the restart has cleared it. The leg gate's clock lags the latch's by the pll_clk leg's designed delay and tree, 0.363 ns at slow and 0.143 ns at fast on the 3.0 layout at 8.696 ns, so only a restart from +0.565 to +0.670 ns after the 4th ref_clk edge at slow (+0.236 to +0.283 ns at fast) can still put a runt on l2_clk: a listed weakness, analysed in the plan under Stop latch and its lead"

[[crossing]]
scheme = "other"
from = ["u_rate_mux.high_seen[3]"]
to = ["u_rate_mux.pll_enable", "u_rate_mux.pll_free", "u_rate_mux.u_ref_off_pll_sync.first", "u_rate_mux.u_ref_off_pll_sync.q"]
reason = "the high stop's flag clears the pll_clk leg's enable, release flag and synchronizer of the ref_clk leg's state asynchronously. It rises only after pll_clk has stood high for 60 ns and falls with a fall of pll_clk, half a period before the next rise that clocks pll_free and the synchronizer (recovery +2.87 ns at slow, on the 3.0 layout), and with the enable's own clock edge, where its D equals its reset value"

[[crossing]]
scheme = "other"
from = ["u_rate_mux.u_low_stop_latch.u_cell"]
to = ["u_rate_mux.ref_released"]
reason = "the latched low stop term clears ref_released on ref_clk asynchronously: it rises only after pll_clk has stood low for 60 ns, so ref_clk holds the release flag's D at its reset value, and falls after a fall of pll_clk, where the flag's D is again its reset value until stopped_on_ref, two ref_clk flops later, has fallen"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_mux.u_low_stop_latch.u_cell"]
to = ["u_rate_mux.u_pll_stopped_sync.first"]
reason = "the stop flag, now partly on pll_clk through the stop latch, reaches the ref_clk side through the two-flop synchronizer u_pll_stopped_sync"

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

# The RTL's stop latch, and the rate mux spare group's latch, which is not in the RTL.
[[allow]]
what = "latch"
names = ["u_rate_mux.u_low_stop_latch.u_cell"]
reason = "the stop detector's latch (u_rate_mux.u_low_stop_latch in the RTL): it holds the low stop's term while pll_clk is high, so that a term rising after a restart edge cannot cut the high phase that the edge starts"

[[allow]]
what = "latch"
names = ["spare_rate_mux_latch_0"]
reason = "spare latch of the rate mux group, D tied low and Q open, clocked through the one buffer on the pll_clk port net, for a later metal-only change"

# The top's supply is fed at the outline, where a chip grid can join it: the TopMetal2 straps'
# ends on the west edge and the lowest strap of each net above every TopMetal1 strap that ends on
# the south edge. Generated by scripts/ir_sources.tcl from the derivative's final tile database;
# make d30_tile_ir_sources compares this table with the layout.
[power]
sources.VDD = [
    ["TopMetal2", 12.080, 29.840],
    ["TopMetal2", 12.080, 89.840],
    ["TopMetal2", 12.080, 149.840],
    ["TopMetal2", 12.080, 209.840],
    ["TopMetal2", 12.080, 269.840],
    ["TopMetal2", 12.080, 329.840],
    ["TopMetal2", 12.080, 389.840],
    ["TopMetal2", 12.080, 449.840],
    ["TopMetal2", 12.080, 509.840],
    ["TopMetal2", 12.080, 569.840],
    ["TopMetal2", 12.080, 629.840],
    ["TopMetal2", 12.080, 689.840],
    ["TopMetal2", 12.080, 749.840],
    ["TopMetal2", 12.080, 809.840],
    ["TopMetal2", 12.080, 869.840],
    ["TopMetal2", 12.080, 929.840],
    ["TopMetal2", 12.080, 989.840],
    ["TopMetal2", 12.080, 1049.840],
    ["TopMetal2", 12.080, 1109.840],
    ["TopMetal2", 12.080, 1169.840],
    ["TopMetal2", 12.080, 1229.840],
    ["TopMetal2", 12.080, 1289.840],
    ["TopMetal2", 12.080, 1349.840],
    ["TopMetal2", 12.080, 1409.840],
    ["TopMetal2", 12.080, 1469.840],
    ["TopMetal2", 12.080, 1529.840],
    ["TopMetal2", 12.080, 1589.840],
    ["TopMetal2", 12.080, 1649.840],
    ["TopMetal2", 12.080, 1709.840],
    ["TopMetal2", 12.080, 1769.840],
    ["TopMetal2", 12.080, 1829.840],
    ["TopMetal2", 12.080, 1889.840],
    ["TopMetal2", 12.080, 1949.840],
    ["TopMetal2", 12.080, 2009.840],
    ["TopMetal2", 12.080, 2069.840],
    ["TopMetal2", 12.080, 2129.840],
    ["TopMetal2", 12.080, 2189.840],
    ["TopMetal2", 12.080, 2249.840],
    ["TopMetal2", 12.080, 2309.840],
    ["TopMetal2", 12.080, 2369.840],
    ["TopMetal2", 12.080, 2429.840],
    ["TopMetal2", 12.080, 2489.840],
    ["TopMetal2", 12.080, 2549.840],
    ["TopMetal2", 12.080, 2609.840],
    ["TopMetal2", 12.080, 2669.840],
    ["TopMetal2", 12.080, 2729.840],
    ["TopMetal2", 12.080, 2789.840],
    ["TopMetal2", 12.080, 2849.840],
    ["TopMetal2", 12.080, 2909.840],
    ["TopMetal2", 12.080, 2969.840],
    ["TopMetal2", 12.080, 3029.840],
    ["TopMetal2", 12.080, 3089.840],
    ["TopMetal2", 12.080, 3149.840],
    ["TopMetal2", 12.080, 3209.840],
    ["TopMetal2", 12.080, 3269.840],
    ["TopMetal2", 12.080, 3329.840],
    ["TopMetal2", 12.080, 3389.840],
    ["TopMetal2", 12.080, 3449.840],
    ["TopMetal2", 12.080, 3509.840],
    ["TopMetal2", 12.080, 3569.840],
    ["TopMetal2", 12.080, 3629.840],
    ["TopMetal2", 12.080, 3689.840],
    ["TopMetal2", 12.080, 3749.840],
    ["TopMetal2", 12.080, 3809.840],
    ["TopMetal2", 12.080, 3869.840],
    ["TopMetal2", 12.080, 3929.840],
    ["TopMetal2", 12.080, 3989.840],
    ["TopMetal2", 12.080, 4049.840],
    ["TopMetal2", 12.080, 4109.840],
    ["TopMetal2", 12.080, 4169.840],
    ["TopMetal2", 12.080, 4229.840],
    ["TopMetal2", 12.080, 4289.840],
    ["TopMetal2", 12.080, 4349.840],
    ["TopMetal2", 12.080, 4409.840],
    ["TopMetal2", 12.080, 4469.840],
    ["TopMetal2", 12.080, 4529.840],
    ["TopMetal2", 12.080, 4589.840],
    ["TopMetal2", 12.080, 4649.840],
    ["TopMetal2", 12.080, 4709.840],
    ["TopMetal2", 40.040, 29.840],
    ["TopMetal2", 100.040, 29.840],
    ["TopMetal2", 160.040, 29.840],
    ["TopMetal2", 220.040, 29.840],
    ["TopMetal2", 280.040, 29.840],
    ["TopMetal2", 340.040, 29.840],
    ["TopMetal2", 400.040, 29.840],
    ["TopMetal2", 460.040, 29.840],
    ["TopMetal2", 520.040, 29.840],
    ["TopMetal2", 580.040, 29.840],
    ["TopMetal2", 640.040, 29.840],
    ["TopMetal2", 700.040, 29.840],
    ["TopMetal2", 760.040, 29.840],
    ["TopMetal2", 820.040, 29.840],
    ["TopMetal2", 880.040, 29.840],
    ["TopMetal2", 940.040, 29.840],
    ["TopMetal2", 1000.040, 29.840],
    ["TopMetal2", 1060.040, 29.840],
    ["TopMetal2", 1120.040, 29.840],
    ["TopMetal2", 1180.040, 29.840],
    ["TopMetal2", 1240.040, 29.840],
    ["TopMetal2", 1300.040, 29.840],
    ["TopMetal2", 1360.040, 29.840],
    ["TopMetal2", 1420.040, 29.840],
    ["TopMetal2", 1480.040, 29.840],
    ["TopMetal2", 1540.040, 29.840],
    ["TopMetal2", 1600.040, 29.840],
    ["TopMetal2", 1660.040, 29.840],
    ["TopMetal2", 1720.040, 29.840],
    ["TopMetal2", 1780.040, 29.840],
    ["TopMetal2", 1840.040, 29.840],
    ["TopMetal2", 1900.040, 29.840],
    ["TopMetal2", 1960.040, 29.840],
    ["TopMetal2", 2020.040, 29.840],
    ["TopMetal2", 2080.040, 29.840],
    ["TopMetal2", 2140.040, 29.840],
    ["TopMetal2", 2200.040, 29.840],
    ["TopMetal2", 2260.040, 29.840],
    ["TopMetal2", 2320.040, 29.840],
    ["TopMetal2", 2380.040, 29.840],
    ["TopMetal2", 2440.040, 29.840],
    ["TopMetal2", 2500.040, 29.840],
    ["TopMetal2", 2560.040, 29.840],
    ["TopMetal2", 2620.040, 29.840],
    ["TopMetal2", 2680.040, 29.840],
    ["TopMetal2", 2740.040, 29.840],
    ["TopMetal2", 2800.040, 29.840],
    ["TopMetal2", 2860.040, 29.840],
    ["TopMetal2", 2920.040, 29.840],
    ["TopMetal2", 2980.040, 29.840],
    ["TopMetal2", 3040.040, 29.840],
    ["TopMetal2", 3100.040, 29.840],
    ["TopMetal2", 3160.040, 29.840],
    ["TopMetal2", 3220.040, 29.840],
    ["TopMetal2", 3280.040, 29.840],
    ["TopMetal2", 3340.040, 29.840],
    ["TopMetal2", 3400.040, 29.840],
    ["TopMetal2", 3460.040, 29.840],
    ["TopMetal2", 3520.040, 29.840],
    ["TopMetal2", 3580.040, 29.840],
    ["TopMetal2", 3640.040, 29.840],
    ["TopMetal2", 3700.040, 29.840],
    ["TopMetal2", 3760.040, 29.840],
    ["TopMetal2", 3820.040, 29.840],
    ["TopMetal2", 3880.040, 29.840],
    ["TopMetal2", 3940.040, 29.840],
    ["TopMetal2", 4000.040, 29.840],
    ["TopMetal2", 4060.040, 29.840],
    ["TopMetal2", 4120.040, 29.840],
    ["TopMetal2", 4180.040, 29.840],
    ["TopMetal2", 4240.040, 29.840],
    ["TopMetal2", 4300.040, 29.840],
    ["TopMetal2", 4360.040, 29.840],
    ["TopMetal2", 4420.040, 29.840],
    ["TopMetal2", 4480.040, 29.840],
    ["TopMetal2", 4540.040, 29.840],
    ["TopMetal2", 4600.040, 29.840],
    ["TopMetal2", 4660.040, 29.840],
    ["TopMetal2", 4720.040, 29.840],
]
sources.VSS = [
    ["TopMetal2", 12.080, 21.840],
    ["TopMetal2", 12.080, 81.840],
    ["TopMetal2", 12.080, 141.840],
    ["TopMetal2", 12.080, 201.840],
    ["TopMetal2", 12.080, 261.840],
    ["TopMetal2", 12.080, 321.840],
    ["TopMetal2", 12.080, 381.840],
    ["TopMetal2", 12.080, 441.840],
    ["TopMetal2", 12.080, 501.840],
    ["TopMetal2", 12.080, 561.840],
    ["TopMetal2", 12.080, 621.840],
    ["TopMetal2", 12.080, 681.840],
    ["TopMetal2", 12.080, 741.840],
    ["TopMetal2", 12.080, 801.840],
    ["TopMetal2", 12.080, 861.840],
    ["TopMetal2", 12.080, 921.840],
    ["TopMetal2", 12.080, 981.840],
    ["TopMetal2", 12.080, 1041.840],
    ["TopMetal2", 12.080, 1101.840],
    ["TopMetal2", 12.080, 1161.840],
    ["TopMetal2", 12.080, 1221.840],
    ["TopMetal2", 12.080, 1281.840],
    ["TopMetal2", 12.080, 1341.840],
    ["TopMetal2", 12.080, 1401.840],
    ["TopMetal2", 12.080, 1461.840],
    ["TopMetal2", 12.080, 1521.840],
    ["TopMetal2", 12.080, 1581.840],
    ["TopMetal2", 12.080, 1641.840],
    ["TopMetal2", 12.080, 1701.840],
    ["TopMetal2", 12.080, 1761.840],
    ["TopMetal2", 12.080, 1821.840],
    ["TopMetal2", 12.080, 1881.840],
    ["TopMetal2", 12.080, 1941.840],
    ["TopMetal2", 12.080, 2001.840],
    ["TopMetal2", 12.080, 2061.840],
    ["TopMetal2", 12.080, 2121.840],
    ["TopMetal2", 12.080, 2181.840],
    ["TopMetal2", 12.080, 2241.840],
    ["TopMetal2", 12.080, 2301.840],
    ["TopMetal2", 12.080, 2361.840],
    ["TopMetal2", 12.080, 2421.840],
    ["TopMetal2", 12.080, 2481.840],
    ["TopMetal2", 12.080, 2541.840],
    ["TopMetal2", 12.080, 2601.840],
    ["TopMetal2", 12.080, 2661.840],
    ["TopMetal2", 12.080, 2721.840],
    ["TopMetal2", 12.080, 2781.840],
    ["TopMetal2", 12.080, 2841.840],
    ["TopMetal2", 12.080, 2901.840],
    ["TopMetal2", 12.080, 2961.840],
    ["TopMetal2", 12.080, 3021.840],
    ["TopMetal2", 12.080, 3081.840],
    ["TopMetal2", 12.080, 3141.840],
    ["TopMetal2", 12.080, 3201.840],
    ["TopMetal2", 12.080, 3261.840],
    ["TopMetal2", 12.080, 3321.840],
    ["TopMetal2", 12.080, 3381.840],
    ["TopMetal2", 12.080, 3441.840],
    ["TopMetal2", 12.080, 3501.840],
    ["TopMetal2", 12.080, 3561.840],
    ["TopMetal2", 12.080, 3621.840],
    ["TopMetal2", 12.080, 3681.840],
    ["TopMetal2", 12.080, 3741.840],
    ["TopMetal2", 12.080, 3801.840],
    ["TopMetal2", 12.080, 3861.840],
    ["TopMetal2", 12.080, 3921.840],
    ["TopMetal2", 12.080, 3981.840],
    ["TopMetal2", 12.080, 4041.840],
    ["TopMetal2", 12.080, 4101.840],
    ["TopMetal2", 12.080, 4161.840],
    ["TopMetal2", 12.080, 4221.840],
    ["TopMetal2", 12.080, 4281.840],
    ["TopMetal2", 12.080, 4341.840],
    ["TopMetal2", 12.080, 4401.840],
    ["TopMetal2", 12.080, 4461.840],
    ["TopMetal2", 12.080, 4521.840],
    ["TopMetal2", 12.080, 4581.840],
    ["TopMetal2", 12.080, 4641.840],
    ["TopMetal2", 12.080, 4701.840],
    ["TopMetal2", 12.080, 4761.840],
    ["TopMetal2", 32.040, 21.840],
    ["TopMetal2", 92.040, 21.840],
    ["TopMetal2", 152.040, 21.840],
    ["TopMetal2", 212.040, 21.840],
    ["TopMetal2", 272.040, 21.840],
    ["TopMetal2", 332.040, 21.840],
    ["TopMetal2", 392.040, 21.840],
    ["TopMetal2", 452.040, 21.840],
    ["TopMetal2", 512.040, 21.840],
    ["TopMetal2", 572.040, 21.840],
    ["TopMetal2", 632.040, 21.840],
    ["TopMetal2", 692.040, 21.840],
    ["TopMetal2", 752.040, 21.840],
    ["TopMetal2", 812.040, 21.840],
    ["TopMetal2", 872.040, 21.840],
    ["TopMetal2", 932.040, 21.840],
    ["TopMetal2", 992.040, 21.840],
    ["TopMetal2", 1052.040, 21.840],
    ["TopMetal2", 1112.040, 21.840],
    ["TopMetal2", 1172.040, 21.840],
    ["TopMetal2", 1232.040, 21.840],
    ["TopMetal2", 1292.040, 21.840],
    ["TopMetal2", 1352.040, 21.840],
    ["TopMetal2", 1412.040, 21.840],
    ["TopMetal2", 1472.040, 21.840],
    ["TopMetal2", 1532.040, 21.840],
    ["TopMetal2", 1592.040, 21.840],
    ["TopMetal2", 1652.040, 21.840],
    ["TopMetal2", 1712.040, 21.840],
    ["TopMetal2", 1772.040, 21.840],
    ["TopMetal2", 1832.040, 21.840],
    ["TopMetal2", 1892.040, 21.840],
    ["TopMetal2", 1952.040, 21.840],
    ["TopMetal2", 2012.040, 21.840],
    ["TopMetal2", 2072.040, 21.840],
    ["TopMetal2", 2132.040, 21.840],
    ["TopMetal2", 2192.040, 21.840],
    ["TopMetal2", 2252.040, 21.840],
    ["TopMetal2", 2312.040, 21.840],
    ["TopMetal2", 2372.040, 21.840],
    ["TopMetal2", 2432.040, 21.840],
    ["TopMetal2", 2492.040, 21.840],
    ["TopMetal2", 2552.040, 21.840],
    ["TopMetal2", 2612.040, 21.840],
    ["TopMetal2", 2672.040, 21.840],
    ["TopMetal2", 2732.040, 21.840],
    ["TopMetal2", 2792.040, 21.840],
    ["TopMetal2", 2852.040, 21.840],
    ["TopMetal2", 2912.040, 21.840],
    ["TopMetal2", 2972.040, 21.840],
    ["TopMetal2", 3032.040, 21.840],
    ["TopMetal2", 3092.040, 21.840],
    ["TopMetal2", 3152.040, 21.840],
    ["TopMetal2", 3212.040, 21.840],
    ["TopMetal2", 3272.040, 21.840],
    ["TopMetal2", 3332.040, 21.840],
    ["TopMetal2", 3392.040, 21.840],
    ["TopMetal2", 3452.040, 21.840],
    ["TopMetal2", 3512.040, 21.840],
    ["TopMetal2", 3572.040, 21.840],
    ["TopMetal2", 3632.040, 21.840],
    ["TopMetal2", 3692.040, 21.840],
    ["TopMetal2", 3752.040, 21.840],
    ["TopMetal2", 3812.040, 21.840],
    ["TopMetal2", 3872.040, 21.840],
    ["TopMetal2", 3932.040, 21.840],
    ["TopMetal2", 3992.040, 21.840],
    ["TopMetal2", 4052.040, 21.840],
    ["TopMetal2", 4112.040, 21.840],
    ["TopMetal2", 4172.040, 21.840],
    ["TopMetal2", 4232.040, 21.840],
    ["TopMetal2", 4292.040, 21.840],
    ["TopMetal2", 4352.040, 21.840],
    ["TopMetal2", 4412.040, 21.840],
    ["TopMetal2", 4472.040, 21.840],
    ["TopMetal2", 4532.040, 21.840],
    ["TopMetal2", 4592.040, 21.840],
    ["TopMetal2", 4652.040, 21.840],
    ["TopMetal2", 4712.040, 21.840],
]
