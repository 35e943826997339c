include = "signoff/bfc_top.limits.toml"
design = "designs/bfc_top.json"
patience = 4

[vars]
stage = "7_final"                  # the ECO's final stage; -D stage=4_cts judges an earlier database

[files]
synth = "build/bfc_top/1_synth.v"
odb = "build/bfc_top/$stage.odb"
gds = "build/bfc_top/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfc_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bfc_top.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "bfc_tile"
lef = "build/bfc_tile/bfc_tile.lef"
gds = "build/bfc_tile/6_final.gds"
lib = { slow = "build/bfc_tile/bfc_tile_slow.lib", typical = "build/bfc_tile/bfc_tile_typ.lib", fast = "build/bfc_tile/bfc_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and chains are stitched by location after placement"

# Shift-mode budgets of the functional ports and func-mode scan budgets, which the locked limits leave open

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "m_axis_beam_*"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "m_axis_vis_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.82]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.82]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_vis_fifo.write_gray*"]
reason = "FIFO write pointer, Gray coded, into fabric_clk through two-flop bfc_sync instances"

[[crossing]]
scheme = "synchroniser"
from = ["u_vis_fifo.read_gray*", "u_vis_fifo.read_bin*"]
reason = "FIFO read pointer, Gray coded, into clk through two-flop bfc_sync instances; synthesis merges the Gray pointer's top bit with the binary count's"

[[crossing]]
scheme = "synchroniser"
from = ["u_vis_fifo.fifo_ready"]
reason = "the write side's reset status, which the read side waits for after a fabric reset"

[[crossing]]
scheme = "qualified"
from = ["u_vis_fifo.g_word*"]
reason = "FIFO words, written on clk and read into the fabric output register only under the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset is released through bfc_reset_sync in every domain it clears; the fabric reset also clears the FIFO's write side through its own synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["u_fabric_rst_sync.sync"]
modes = ["func"]
reason = "the synchronized fabric reset clears the FIFO's write side through a second reset synchronizer on clk, so a compute reset never moves the write pointer"
