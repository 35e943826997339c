include = "signoff/bfc_tile.limits.toml"
design = "designs/bfc_tile.json"

[files]
synth = "build/bfc_tile/1_synth.v"
odb = "build/bfc_tile/6_final.odb"
gds = "build/bfc_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfc_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bfc_tile.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and chains are stitched by location after placement"

# The tile holds no memory, but its bench runs the whole top, which does
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORT BUDGETS
# Derived in the specification, section Tile port budgets

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "feed_data"
input_ns = [0.15, 5.55]

[[timing.port]]
name = "feed_valid"
input_ns = [0.15, 4.8]

[[timing.port]]
name = "feed_first"
input_ns = [0.15, 4.8]

[[timing.port]]
name = "weight_*"
input_ns = [0.15, 5.55]

[[timing.port]]
name = "drain_valid"
input_ns = [0.15, 5.55]

[[timing.port]]
name = "drain_index"
input_ns = [0.15, 5.55]

[[timing.port]]
name = "pbeam_*"
output_ns = [0.0, 5.55]

[[timing.port]]
name = "drain_data"
output_ns = [0.0, 5.55]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 1.82]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 1.82]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's reset arrives already synchronized by the top, which holds it inactive in test mode, so the pin has no load here; it stays for the scan interface that all levels share"
