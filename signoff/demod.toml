include = "signoff/demod.limits.toml"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/demod/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/demod/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/demod/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_xpol"]
reason = "lockup latch of scan chain 0 between its clk_xpol and clk_core flops, open while clk_xpol is low"


[[crossing]]
scheme = "synchroniser"
from = ["u_frontend.u_xp_main.write_gray", "u_frontend.u_xp_div.write_gray"]
reason = "Gray write pointers of the cross-polar buffers, from clk_xpol into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_frontend.u_xp_main.drop_gray", "u_frontend.u_xp_div.drop_gray", "u_frontend.u_xp_main.drop_binary[7]", "u_frontend.u_xp_div.drop_binary[7]"]
reason = "Gray counts of the samples dropped on the cross-polar write side, from clk_xpol into clk_core. Synthesis merges the top bit of each Gray count with the equal top bit of its binary count."

[[crossing]]
scheme = "synchroniser"
from = ["u_frontend.u_xp_main.released_gray", "u_frontend.u_xp_div.released_gray"]
reason = "Gray pointers of the words that the cross-polar read side has released, from clk_core into clk_xpol"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_core.reset_stage1", "u_reset_core.reset_stage2", "u_reset_xpol.reset_stage1", "u_reset_xpol.reset_stage2"]
reason = "asynchronous core reset pin, released through the clk_core reset synchronizer and through the clk_xpol one that holds the cross-polar write side"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_xpol_n"]
to = ["u_reset_xpol.reset_stage1", "u_reset_xpol.reset_stage2", "u_reset_xpol_in_core.reset_stage1", "u_reset_xpol_in_core.reset_stage2"]
reason = "asynchronous cross-polar reset pin, released through the clk_xpol reset synchronizer and through the clk_core one that turns the cross-polar branches off"

# feed points from scripts/power_sources.tcl
[power]
sources.VDD = [
  ["TopMetal1", 1289.66, 70.00],
  ["TopMetal1", 1312.68, 70.00],
  ["TopMetal1", 1372.68, 70.00],
  ["TopMetal1", 1432.68, 70.00],
  ["TopMetal1", 1492.68, 70.00],
  ["TopMetal1", 1552.68, 70.00],
  ["TopMetal1", 1612.68, 70.00],
  ["TopMetal1", 1672.68, 70.00],
  ["TopMetal1", 1732.68, 70.00],
  ["TopMetal1", 1792.68, 70.00],
  ["TopMetal1", 1852.68, 70.00],
  ["TopMetal1", 1912.68, 70.00],
  ["TopMetal1", 1972.68, 70.00],
  ["TopMetal1", 2032.68, 70.00],
  ["TopMetal1", 2092.68, 70.00],
  ["TopMetal1", 2152.68, 70.00],
  ["TopMetal1", 2212.68, 70.00],
  ["TopMetal1", 2272.68, 70.00],
  ["TopMetal1", 2332.68, 70.00],
  ["TopMetal1", 2392.68, 70.00],
  ["TopMetal1", 2452.68, 70.00],
  ["TopMetal1", 2512.68, 70.00],
  ["TopMetal1", 1289.66, 220.00],
  ["TopMetal1", 1312.68, 220.00],
  ["TopMetal1", 1372.68, 220.00],
  ["TopMetal1", 1432.68, 220.00],
  ["TopMetal1", 1492.68, 220.00],
  ["TopMetal1", 1552.68, 220.00],
  ["TopMetal1", 1612.68, 220.00],
  ["TopMetal1", 1672.68, 220.00],
  ["TopMetal1", 1732.68, 220.00],
  ["TopMetal1", 1792.68, 220.00],
  ["TopMetal1", 1852.68, 220.00],
  ["TopMetal1", 1912.68, 220.00],
  ["TopMetal1", 1972.68, 220.00],
  ["TopMetal1", 2032.68, 220.00],
  ["TopMetal1", 2092.68, 220.00],
  ["TopMetal1", 2152.68, 220.00],
  ["TopMetal1", 2212.68, 220.00],
  ["TopMetal1", 2272.68, 220.00],
  ["TopMetal1", 2332.68, 220.00],
  ["TopMetal1", 2392.68, 220.00],
  ["TopMetal1", 2452.68, 220.00],
  ["TopMetal1", 2512.68, 220.00],
  ["TopMetal1", 1289.66, 370.00],
  ["TopMetal1", 1312.68, 370.00],
  ["TopMetal1", 1372.68, 370.00],
  ["TopMetal1", 1432.68, 370.00],
  ["TopMetal1", 1492.68, 370.00],
  ["TopMetal1", 1552.68, 370.00],
  ["TopMetal1", 1612.68, 370.00],
  ["TopMetal1", 1672.68, 370.00],
  ["TopMetal1", 1732.68, 370.00],
  ["TopMetal1", 1792.68, 370.00],
  ["TopMetal1", 1852.68, 370.00],
  ["TopMetal1", 1912.68, 370.00],
  ["TopMetal1", 1972.68, 370.00],
  ["TopMetal1", 2032.68, 370.00],
  ["TopMetal1", 2092.68, 370.00],
  ["TopMetal1", 2152.68, 370.00],
  ["TopMetal1", 2212.68, 370.00],
  ["TopMetal1", 2272.68, 370.00],
  ["TopMetal1", 2332.68, 370.00],
  ["TopMetal1", 2392.68, 370.00],
  ["TopMetal1", 2452.68, 370.00],
  ["TopMetal1", 2512.68, 370.00],
  ["TopMetal1", 1289.66, 520.00],
  ["TopMetal1", 1312.68, 520.00],
  ["TopMetal1", 1372.68, 520.00],
  ["TopMetal1", 1432.68, 520.00],
  ["TopMetal1", 1492.68, 520.00],
  ["TopMetal1", 1552.68, 520.00],
  ["TopMetal1", 1612.68, 520.00],
  ["TopMetal1", 1672.68, 520.00],
  ["TopMetal1", 1732.68, 520.00],
  ["TopMetal1", 1792.68, 520.00],
  ["TopMetal1", 1852.68, 520.00],
  ["TopMetal1", 1912.68, 520.00],
  ["TopMetal1", 1972.68, 520.00],
  ["TopMetal1", 2032.68, 520.00],
  ["TopMetal1", 2092.68, 520.00],
  ["TopMetal1", 2152.68, 520.00],
  ["TopMetal1", 2212.68, 520.00],
  ["TopMetal1", 2272.68, 520.00],
  ["TopMetal1", 2332.68, 520.00],
  ["TopMetal1", 2392.68, 520.00],
  ["TopMetal1", 2452.68, 520.00],
  ["TopMetal1", 2512.68, 520.00],
  ["TopMetal1", 15.14, 670.00],
  ["TopMetal1", 52.68, 670.00],
  ["TopMetal1", 112.68, 670.00],
  ["TopMetal1", 172.68, 670.00],
  ["TopMetal1", 232.68, 670.00],
  ["TopMetal1", 292.68, 670.00],
  ["TopMetal1", 352.68, 670.00],
  ["TopMetal1", 412.68, 670.00],
  ["TopMetal1", 472.68, 670.00],
  ["TopMetal1", 532.68, 670.00],
  ["TopMetal1", 592.68, 670.00],
  ["TopMetal1", 652.68, 670.00],
  ["TopMetal1", 712.68, 670.00],
  ["TopMetal1", 772.68, 670.00],
  ["TopMetal1", 832.68, 670.00],
  ["TopMetal1", 892.68, 670.00],
  ["TopMetal1", 952.68, 670.00],
  ["TopMetal1", 1012.68, 670.00],
  ["TopMetal1", 1072.68, 670.00],
  ["TopMetal1", 1132.68, 670.00],
  ["TopMetal1", 1192.68, 670.00],
  ["TopMetal1", 1252.68, 670.00],
  ["TopMetal1", 1312.68, 670.00],
  ["TopMetal1", 1372.68, 670.00],
  ["TopMetal1", 1432.68, 670.00],
  ["TopMetal1", 1492.68, 670.00],
  ["TopMetal1", 1552.68, 670.00],
  ["TopMetal1", 1612.68, 670.00],
  ["TopMetal1", 1672.68, 670.00],
  ["TopMetal1", 1732.68, 670.00],
  ["TopMetal1", 1792.68, 670.00],
  ["TopMetal1", 1852.68, 670.00],
  ["TopMetal1", 1912.68, 670.00],
  ["TopMetal1", 1972.68, 670.00],
  ["TopMetal1", 2032.68, 670.00],
  ["TopMetal1", 2092.68, 670.00],
  ["TopMetal1", 2152.68, 670.00],
  ["TopMetal1", 2212.68, 670.00],
  ["TopMetal1", 2272.68, 670.00],
  ["TopMetal1", 2332.68, 670.00],
  ["TopMetal1", 2392.68, 670.00],
  ["TopMetal1", 2452.68, 670.00],
  ["TopMetal1", 2512.68, 670.00],
  ["TopMetal1", 15.14, 820.00],
  ["TopMetal1", 52.68, 820.00],
  ["TopMetal1", 112.68, 820.00],
  ["TopMetal1", 172.68, 820.00],
  ["TopMetal1", 232.68, 820.00],
  ["TopMetal1", 292.68, 820.00],
  ["TopMetal1", 352.68, 820.00],
  ["TopMetal1", 412.68, 820.00],
  ["TopMetal1", 472.68, 820.00],
  ["TopMetal1", 532.68, 820.00],
  ["TopMetal1", 592.68, 820.00],
  ["TopMetal1", 652.68, 820.00],
  ["TopMetal1", 712.68, 820.00],
  ["TopMetal1", 772.68, 820.00],
  ["TopMetal1", 832.68, 820.00],
  ["TopMetal1", 892.68, 820.00],
  ["TopMetal1", 952.68, 820.00],
  ["TopMetal1", 1012.68, 820.00],
  ["TopMetal1", 1072.68, 820.00],
  ["TopMetal1", 1132.68, 820.00],
  ["TopMetal1", 1192.68, 820.00],
  ["TopMetal1", 1252.68, 820.00],
  ["TopMetal1", 1312.68, 820.00],
  ["TopMetal1", 1372.68, 820.00],
  ["TopMetal1", 1432.68, 820.00],
  ["TopMetal1", 1492.68, 820.00],
  ["TopMetal1", 1552.68, 820.00],
  ["TopMetal1", 1612.68, 820.00],
  ["TopMetal1", 1672.68, 820.00],
  ["TopMetal1", 1732.68, 820.00],
  ["TopMetal1", 1792.68, 820.00],
  ["TopMetal1", 1852.68, 820.00],
  ["TopMetal1", 1912.68, 820.00],
  ["TopMetal1", 1972.68, 820.00],
  ["TopMetal1", 2032.68, 820.00],
  ["TopMetal1", 2092.68, 820.00],
  ["TopMetal1", 2152.68, 820.00],
  ["TopMetal1", 2212.68, 820.00],
  ["TopMetal1", 2272.68, 820.00],
  ["TopMetal1", 2332.68, 820.00],
  ["TopMetal1", 2392.68, 820.00],
  ["TopMetal1", 2452.68, 820.00],
  ["TopMetal1", 2512.68, 820.00],
  ["TopMetal1", 15.14, 970.00],
  ["TopMetal1", 52.68, 970.00],
  ["TopMetal1", 112.68, 970.00],
  ["TopMetal1", 172.68, 970.00],
  ["TopMetal1", 232.68, 970.00],
  ["TopMetal1", 292.68, 970.00],
  ["TopMetal1", 352.68, 970.00],
  ["TopMetal1", 412.68, 970.00],
  ["TopMetal1", 472.68, 970.00],
  ["TopMetal1", 532.68, 970.00],
  ["TopMetal1", 592.68, 970.00],
  ["TopMetal1", 652.68, 970.00],
  ["TopMetal1", 712.68, 970.00],
  ["TopMetal1", 772.68, 970.00],
  ["TopMetal1", 832.68, 970.00],
  ["TopMetal1", 892.68, 970.00],
  ["TopMetal1", 952.68, 970.00],
  ["TopMetal1", 1012.68, 970.00],
  ["TopMetal1", 1072.68, 970.00],
  ["TopMetal1", 1132.68, 970.00],
  ["TopMetal1", 1192.68, 970.00],
  ["TopMetal1", 1252.68, 970.00],
  ["TopMetal1", 1312.68, 970.00],
  ["TopMetal1", 1372.68, 970.00],
  ["TopMetal1", 1432.68, 970.00],
  ["TopMetal1", 1492.68, 970.00],
  ["TopMetal1", 1552.68, 970.00],
  ["TopMetal1", 1612.68, 970.00],
  ["TopMetal1", 1672.68, 970.00],
  ["TopMetal1", 1732.68, 970.00],
  ["TopMetal1", 1792.68, 970.00],
  ["TopMetal1", 1852.68, 970.00],
  ["TopMetal1", 1912.68, 970.00],
  ["TopMetal1", 1972.68, 970.00],
  ["TopMetal1", 2032.68, 970.00],
  ["TopMetal1", 2092.68, 970.00],
  ["TopMetal1", 2152.68, 970.00],
  ["TopMetal1", 2212.68, 970.00],
  ["TopMetal1", 2272.68, 970.00],
  ["TopMetal1", 2332.68, 970.00],
  ["TopMetal1", 2392.68, 970.00],
  ["TopMetal1", 2452.68, 970.00],
  ["TopMetal1", 2512.68, 970.00],
  ["TopMetal1", 15.14, 1120.00],
  ["TopMetal1", 52.68, 1120.00],
  ["TopMetal1", 112.68, 1120.00],
  ["TopMetal1", 172.68, 1120.00],
  ["TopMetal1", 232.68, 1120.00],
  ["TopMetal1", 292.68, 1120.00],
  ["TopMetal1", 352.68, 1120.00],
  ["TopMetal1", 412.68, 1120.00],
  ["TopMetal1", 472.68, 1120.00],
  ["TopMetal1", 532.68, 1120.00],
  ["TopMetal1", 592.68, 1120.00],
  ["TopMetal1", 652.68, 1120.00],
  ["TopMetal1", 712.68, 1120.00],
  ["TopMetal1", 772.68, 1120.00],
  ["TopMetal1", 832.68, 1120.00],
  ["TopMetal1", 892.68, 1120.00],
  ["TopMetal1", 952.68, 1120.00],
  ["TopMetal1", 1012.68, 1120.00],
  ["TopMetal1", 1072.68, 1120.00],
  ["TopMetal1", 1132.68, 1120.00],
  ["TopMetal1", 1192.68, 1120.00],
  ["TopMetal1", 1252.68, 1120.00],
  ["TopMetal1", 1312.68, 1120.00],
  ["TopMetal1", 1372.68, 1120.00],
  ["TopMetal1", 1432.68, 1120.00],
  ["TopMetal1", 1492.68, 1120.00],
  ["TopMetal1", 1552.68, 1120.00],
  ["TopMetal1", 1612.68, 1120.00],
  ["TopMetal1", 1672.68, 1120.00],
  ["TopMetal1", 1732.68, 1120.00],
  ["TopMetal1", 1792.68, 1120.00],
  ["TopMetal1", 1852.68, 1120.00],
  ["TopMetal1", 1912.68, 1120.00],
  ["TopMetal1", 1972.68, 1120.00],
  ["TopMetal1", 2032.68, 1120.00],
  ["TopMetal1", 2092.68, 1120.00],
  ["TopMetal1", 2152.68, 1120.00],
  ["TopMetal1", 2212.68, 1120.00],
  ["TopMetal1", 2272.68, 1120.00],
  ["TopMetal1", 2332.68, 1120.00],
  ["TopMetal1", 2392.68, 1120.00],
  ["TopMetal1", 2452.68, 1120.00],
  ["TopMetal1", 2512.68, 1120.00]
]
sources.VSS = [
  ["TopMetal1", 1282.68, 80.00],
  ["TopMetal1", 1342.68, 80.00],
  ["TopMetal1", 1402.68, 80.00],
  ["TopMetal1", 1462.68, 80.00],
  ["TopMetal1", 1522.68, 80.00],
  ["TopMetal1", 1582.68, 80.00],
  ["TopMetal1", 1642.68, 80.00],
  ["TopMetal1", 1702.68, 80.00],
  ["TopMetal1", 1762.68, 80.00],
  ["TopMetal1", 1822.68, 80.00],
  ["TopMetal1", 1882.68, 80.00],
  ["TopMetal1", 1942.68, 80.00],
  ["TopMetal1", 2002.68, 80.00],
  ["TopMetal1", 2062.68, 80.00],
  ["TopMetal1", 2122.68, 80.00],
  ["TopMetal1", 2182.68, 80.00],
  ["TopMetal1", 2242.68, 80.00],
  ["TopMetal1", 2302.68, 80.00],
  ["TopMetal1", 2362.68, 80.00],
  ["TopMetal1", 2422.68, 80.00],
  ["TopMetal1", 2482.68, 80.00],
  ["TopMetal1", 1282.68, 230.00],
  ["TopMetal1", 1342.68, 230.00],
  ["TopMetal1", 1402.68, 230.00],
  ["TopMetal1", 1462.68, 230.00],
  ["TopMetal1", 1522.68, 230.00],
  ["TopMetal1", 1582.68, 230.00],
  ["TopMetal1", 1642.68, 230.00],
  ["TopMetal1", 1702.68, 230.00],
  ["TopMetal1", 1762.68, 230.00],
  ["TopMetal1", 1822.68, 230.00],
  ["TopMetal1", 1882.68, 230.00],
  ["TopMetal1", 1942.68, 230.00],
  ["TopMetal1", 2002.68, 230.00],
  ["TopMetal1", 2062.68, 230.00],
  ["TopMetal1", 2122.68, 230.00],
  ["TopMetal1", 2182.68, 230.00],
  ["TopMetal1", 2242.68, 230.00],
  ["TopMetal1", 2302.68, 230.00],
  ["TopMetal1", 2362.68, 230.00],
  ["TopMetal1", 2422.68, 230.00],
  ["TopMetal1", 2482.68, 230.00],
  ["TopMetal1", 1282.68, 380.00],
  ["TopMetal1", 1342.68, 380.00],
  ["TopMetal1", 1402.68, 380.00],
  ["TopMetal1", 1462.68, 380.00],
  ["TopMetal1", 1522.68, 380.00],
  ["TopMetal1", 1582.68, 380.00],
  ["TopMetal1", 1642.68, 380.00],
  ["TopMetal1", 1702.68, 380.00],
  ["TopMetal1", 1762.68, 380.00],
  ["TopMetal1", 1822.68, 380.00],
  ["TopMetal1", 1882.68, 380.00],
  ["TopMetal1", 1942.68, 380.00],
  ["TopMetal1", 2002.68, 380.00],
  ["TopMetal1", 2062.68, 380.00],
  ["TopMetal1", 2122.68, 380.00],
  ["TopMetal1", 2182.68, 380.00],
  ["TopMetal1", 2242.68, 380.00],
  ["TopMetal1", 2302.68, 380.00],
  ["TopMetal1", 2362.68, 380.00],
  ["TopMetal1", 2422.68, 380.00],
  ["TopMetal1", 2482.68, 380.00],
  ["TopMetal1", 1282.68, 530.00],
  ["TopMetal1", 1342.68, 530.00],
  ["TopMetal1", 1402.68, 530.00],
  ["TopMetal1", 1462.68, 530.00],
  ["TopMetal1", 1522.68, 530.00],
  ["TopMetal1", 1582.68, 530.00],
  ["TopMetal1", 1642.68, 530.00],
  ["TopMetal1", 1702.68, 530.00],
  ["TopMetal1", 1762.68, 530.00],
  ["TopMetal1", 1822.68, 530.00],
  ["TopMetal1", 1882.68, 530.00],
  ["TopMetal1", 1942.68, 530.00],
  ["TopMetal1", 2002.68, 530.00],
  ["TopMetal1", 2062.68, 530.00],
  ["TopMetal1", 2122.68, 530.00],
  ["TopMetal1", 2182.68, 530.00],
  ["TopMetal1", 2242.68, 530.00],
  ["TopMetal1", 2302.68, 530.00],
  ["TopMetal1", 2362.68, 530.00],
  ["TopMetal1", 2422.68, 530.00],
  ["TopMetal1", 2482.68, 530.00],
  ["TopMetal1", 22.68, 680.00],
  ["TopMetal1", 82.68, 680.00],
  ["TopMetal1", 142.68, 680.00],
  ["TopMetal1", 202.68, 680.00],
  ["TopMetal1", 262.68, 680.00],
  ["TopMetal1", 322.68, 680.00],
  ["TopMetal1", 382.68, 680.00],
  ["TopMetal1", 442.68, 680.00],
  ["TopMetal1", 502.68, 680.00],
  ["TopMetal1", 562.68, 680.00],
  ["TopMetal1", 622.68, 680.00],
  ["TopMetal1", 682.68, 680.00],
  ["TopMetal1", 742.68, 680.00],
  ["TopMetal1", 802.68, 680.00],
  ["TopMetal1", 862.68, 680.00],
  ["TopMetal1", 922.68, 680.00],
  ["TopMetal1", 982.68, 680.00],
  ["TopMetal1", 1042.68, 680.00],
  ["TopMetal1", 1102.68, 680.00],
  ["TopMetal1", 1162.68, 680.00],
  ["TopMetal1", 1222.68, 680.00],
  ["TopMetal1", 1282.68, 680.00],
  ["TopMetal1", 1342.68, 680.00],
  ["TopMetal1", 1402.68, 680.00],
  ["TopMetal1", 1462.68, 680.00],
  ["TopMetal1", 1522.68, 680.00],
  ["TopMetal1", 1582.68, 680.00],
  ["TopMetal1", 1642.68, 680.00],
  ["TopMetal1", 1702.68, 680.00],
  ["TopMetal1", 1762.68, 680.00],
  ["TopMetal1", 1822.68, 680.00],
  ["TopMetal1", 1882.68, 680.00],
  ["TopMetal1", 1942.68, 680.00],
  ["TopMetal1", 2002.68, 680.00],
  ["TopMetal1", 2062.68, 680.00],
  ["TopMetal1", 2122.68, 680.00],
  ["TopMetal1", 2182.68, 680.00],
  ["TopMetal1", 2242.68, 680.00],
  ["TopMetal1", 2302.68, 680.00],
  ["TopMetal1", 2362.68, 680.00],
  ["TopMetal1", 2422.68, 680.00],
  ["TopMetal1", 2482.68, 680.00],
  ["TopMetal1", 22.68, 830.00],
  ["TopMetal1", 82.68, 830.00],
  ["TopMetal1", 142.68, 830.00],
  ["TopMetal1", 202.68, 830.00],
  ["TopMetal1", 262.68, 830.00],
  ["TopMetal1", 322.68, 830.00],
  ["TopMetal1", 382.68, 830.00],
  ["TopMetal1", 442.68, 830.00],
  ["TopMetal1", 502.68, 830.00],
  ["TopMetal1", 562.68, 830.00],
  ["TopMetal1", 622.68, 830.00],
  ["TopMetal1", 682.68, 830.00],
  ["TopMetal1", 742.68, 830.00],
  ["TopMetal1", 802.68, 830.00],
  ["TopMetal1", 862.68, 830.00],
  ["TopMetal1", 922.68, 830.00],
  ["TopMetal1", 982.68, 830.00],
  ["TopMetal1", 1042.68, 830.00],
  ["TopMetal1", 1102.68, 830.00],
  ["TopMetal1", 1162.68, 830.00],
  ["TopMetal1", 1222.68, 830.00],
  ["TopMetal1", 1282.68, 830.00],
  ["TopMetal1", 1342.68, 830.00],
  ["TopMetal1", 1402.68, 830.00],
  ["TopMetal1", 1462.68, 830.00],
  ["TopMetal1", 1522.68, 830.00],
  ["TopMetal1", 1582.68, 830.00],
  ["TopMetal1", 1642.68, 830.00],
  ["TopMetal1", 1702.68, 830.00],
  ["TopMetal1", 1762.68, 830.00],
  ["TopMetal1", 1822.68, 830.00],
  ["TopMetal1", 1882.68, 830.00],
  ["TopMetal1", 1942.68, 830.00],
  ["TopMetal1", 2002.68, 830.00],
  ["TopMetal1", 2062.68, 830.00],
  ["TopMetal1", 2122.68, 830.00],
  ["TopMetal1", 2182.68, 830.00],
  ["TopMetal1", 2242.68, 830.00],
  ["TopMetal1", 2302.68, 830.00],
  ["TopMetal1", 2362.68, 830.00],
  ["TopMetal1", 2422.68, 830.00],
  ["TopMetal1", 2482.68, 830.00],
  ["TopMetal1", 22.68, 980.00],
  ["TopMetal1", 82.68, 980.00],
  ["TopMetal1", 142.68, 980.00],
  ["TopMetal1", 202.68, 980.00],
  ["TopMetal1", 262.68, 980.00],
  ["TopMetal1", 322.68, 980.00],
  ["TopMetal1", 382.68, 980.00],
  ["TopMetal1", 442.68, 980.00],
  ["TopMetal1", 502.68, 980.00],
  ["TopMetal1", 562.68, 980.00],
  ["TopMetal1", 622.68, 980.00],
  ["TopMetal1", 682.68, 980.00],
  ["TopMetal1", 742.68, 980.00],
  ["TopMetal1", 802.68, 980.00],
  ["TopMetal1", 862.68, 980.00],
  ["TopMetal1", 922.68, 980.00],
  ["TopMetal1", 982.68, 980.00],
  ["TopMetal1", 1042.68, 980.00],
  ["TopMetal1", 1102.68, 980.00],
  ["TopMetal1", 1162.68, 980.00],
  ["TopMetal1", 1222.68, 980.00],
  ["TopMetal1", 1282.68, 980.00],
  ["TopMetal1", 1342.68, 980.00],
  ["TopMetal1", 1402.68, 980.00],
  ["TopMetal1", 1462.68, 980.00],
  ["TopMetal1", 1522.68, 980.00],
  ["TopMetal1", 1582.68, 980.00],
  ["TopMetal1", 1642.68, 980.00],
  ["TopMetal1", 1702.68, 980.00],
  ["TopMetal1", 1762.68, 980.00],
  ["TopMetal1", 1822.68, 980.00],
  ["TopMetal1", 1882.68, 980.00],
  ["TopMetal1", 1942.68, 980.00],
  ["TopMetal1", 2002.68, 980.00],
  ["TopMetal1", 2062.68, 980.00],
  ["TopMetal1", 2122.68, 980.00],
  ["TopMetal1", 2182.68, 980.00],
  ["TopMetal1", 2242.68, 980.00],
  ["TopMetal1", 2302.68, 980.00],
  ["TopMetal1", 2362.68, 980.00],
  ["TopMetal1", 2422.68, 980.00],
  ["TopMetal1", 2482.68, 980.00],
  ["TopMetal1", 22.68, 1130.00],
  ["TopMetal1", 82.68, 1130.00],
  ["TopMetal1", 142.68, 1130.00],
  ["TopMetal1", 202.68, 1130.00],
  ["TopMetal1", 262.68, 1130.00],
  ["TopMetal1", 322.68, 1130.00],
  ["TopMetal1", 382.68, 1130.00],
  ["TopMetal1", 442.68, 1130.00],
  ["TopMetal1", 502.68, 1130.00],
  ["TopMetal1", 562.68, 1130.00],
  ["TopMetal1", 622.68, 1130.00],
  ["TopMetal1", 682.68, 1130.00],
  ["TopMetal1", 742.68, 1130.00],
  ["TopMetal1", 802.68, 1130.00],
  ["TopMetal1", 862.68, 1130.00],
  ["TopMetal1", 922.68, 1130.00],
  ["TopMetal1", 982.68, 1130.00],
  ["TopMetal1", 1042.68, 1130.00],
  ["TopMetal1", 1102.68, 1130.00],
  ["TopMetal1", 1162.68, 1130.00],
  ["TopMetal1", 1222.68, 1130.00],
  ["TopMetal1", 1282.68, 1130.00],
  ["TopMetal1", 1342.68, 1130.00],
  ["TopMetal1", 1402.68, 1130.00],
  ["TopMetal1", 1462.68, 1130.00],
  ["TopMetal1", 1522.68, 1130.00],
  ["TopMetal1", 1582.68, 1130.00],
  ["TopMetal1", 1642.68, 1130.00],
  ["TopMetal1", 1702.68, 1130.00],
  ["TopMetal1", 1762.68, 1130.00],
  ["TopMetal1", 1822.68, 1130.00],
  ["TopMetal1", 1882.68, 1130.00],
  ["TopMetal1", 1942.68, 1130.00],
  ["TopMetal1", 2002.68, 1130.00],
  ["TopMetal1", 2062.68, 1130.00],
  ["TopMetal1", 2122.68, 1130.00],
  ["TopMetal1", 2182.68, 1130.00],
  ["TopMetal1", 2242.68, 1130.00],
  ["TopMetal1", 2302.68, 1130.00],
  ["TopMetal1", 2362.68, 1130.00],
  ["TopMetal1", 2422.68, 1130.00],
  ["TopMetal1", 2482.68, 1130.00]
]
