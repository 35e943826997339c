import pya

# A level from its DEF: outlines, keep-outs and signal pins as placed, or with -rd kind=routed the signal
# wires on Metal2 to Metal5 over the outlines.
# klayout -zz -r flow/image.py -rd design=DEF -rd lefs=LEF,LEF -rd picture=PNG -rd width=PIXELS [-rd kind=routed]
routed = globals().get("kind", "placed") == "routed"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_obstructions = not routed
config.obstructions_suffix = ".OBS"
config.produce_special_routing = not routed

view = pya.LayoutView()
view.load_layout(design, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# STYLES
# Placed: tiles (they block Metal5), SRAMs, cell outlines, keep-outs and signal pins
if routed:
    styles = {
        "OUTLINE": ("#404080", "#404080", 1),
        "Metal2": ("#b05050", "#b05050", 1),
        "Metal3": ("#50a050", "#50a050", 1),
        "Metal4": ("#c09030", "#c09030", 1),
        "Metal5": ("#4040a0", "#4040a0", 1),
    }
else:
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
