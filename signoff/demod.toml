include = ["signoff/demod.limits.toml", "signoff/demod_$variant.toml", "signoff/power_$variant.toml"]
name = "demod-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/demod/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/demod/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/demod/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/sram_2p_model.v"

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
from = ["u_frontend.u_xp_main.write_gray", "u_frontend.u_xp_div.write_gray", "u_frontend.u_xp_main.write_pointer[8]", "u_frontend.u_xp_div.write_pointer[8]"]
reason = "Gray write pointers of the cross-polar buffers, from clk_xpol into clk_core. Synthesis merges the top bit of each Gray pointer with the equal top bit of the binary write pointer."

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
to = ["u_reset_core.reset_stage1", "u_reset_core.reset_stage2", "u_reset_xpol_write.reset_stage1", "u_reset_xpol_write.reset_stage2"]
reason = "asynchronous core reset pin, released through the clk_core reset synchronizer and through the clk_xpol one that clears the cross-polar write side"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_xpol_n"]
to = ["u_reset_xpol.reset_stage1", "u_reset_xpol.reset_stage2"]
reason = "asynchronous cross-polar reset pin, released through a clk_xpol reset synchronizer whose output stops the cross-polar input registers through a further clk_xpol synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync_xpol_running.sync_out"]
to = ["u_sync_xpol_reset.sync_stage1"]
reason = "cross-polar inputs stopped by the cross-polar reset, from clk_xpol into clk_core, where the two-stage synchronizer's output turns the cross-polar branches off, so that no core register sees the reset between its clock edges"
