import re

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.map_file = layer_map
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design_def, options)
top_index = layout.cell(design).cell_index()

# Cells from the LEFs are emptied and filled again from their GDS. The LEF's via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split(","):
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# The SRAMs' bit-cell kit has a few cells that are empty in the GDS.
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not allowed.match(cell.name)]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    raise SystemExit(f"cells without layout: {empty[:10]}, cells without parent: {orphans[:10]}")
# No time stamps, so that an unchanged layout streams to the same bytes.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(output, save)
print(f"{design}: {sum(1 for _ in result.each_cell())} cells written to {output}")
