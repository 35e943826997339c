import pya

# A routed level from its DEF: signal wires on Metal2 to Metal5 over the cell, SRAM and tile outlines.
# klayout -zz -r scripts/route_image.py -rd design=DEF -rd lefs=LEF,LEF -rd picture=PNG -rd width=PIXELS
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(design, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

styles = {
    "OUTLINE": "#404080",
    "Metal2": "#b05050",
    "Metal3": "#50a050",
    "Metal4": "#c09030",
    "Metal5": "#4040a0",
}
layout = view.cellview(0).layout()
found = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
for name, color in styles.items():
    if name not in found:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{found[name].layer}/{found[name].datatype}@1"
    node.frame_color = int(color[1:], 16)
    node.fill_color = int(color[1:], 16)
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
box = view.cellview(0).cell.dbbox()
height = int(int(width) * box.height() / box.width())
view.zoom_box(box)
view.save_image(picture, int(width), height)
