include = "signoff/bfc_top.limits.toml"
design = "designs/bfc_top.json"
patience = 4

[files]
synth = "build/bfc_top/1_synth.v"
odb = "build/bfc_top/6_final.odb"
gds = "build/bfc_top/6_final.gds"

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
