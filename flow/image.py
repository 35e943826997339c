import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_obstructions = True
config.obstructions_suffix = ".OBS"

view = pya.LayoutView()
view.load_layout(design, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# Tiles (they block Metal5), SRAMs, cell outlines, keep-outs and signal pins
styles = {
    "Metal5.OBS": ("#308030", "#a0d8a0", 0),
    "Metal3.OBS": ("#606060", "#d8d8d8", 0),
    "OUTLINE": ("#4060a0", "#a8c0e0", 1),
    "PLACEMENT_BLK": ("#a06000", "#f0c080", 5),
    "Metal2.PIN": ("#d00000", "#d00000", 0),
    "Metal3.PIN": ("#d00000", "#d00000", 0),
}
layout = view.cellview(0).layout()
found = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
for name, (frame, fill, pattern) in styles.items():
    if name not in found:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{found[name].layer}/{found[name].datatype}@1"
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
box = view.cellview(0).cell.dbbox()
height = int(int(width) * box.height() / box.width())
view.zoom_box(box)
view.save_image(picture, int(width), height)
