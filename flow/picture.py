import os
import sys

import klayout.db as kdb
import klayout.lay as klay

stage_dir = os.environ["STAGE_DIR"]
def_file = os.path.join(stage_dir, os.environ["DESIGN_NAME"] + ".def")

# Cell outlines, macro obstructions and port shapes only: the supply grid and
# cell pins would hide the placement.
options = kdb.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["LEF_FILES"].split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.produce_obstructions = True
lefdef.produce_pins = True
lefdef.produce_lef_pins = False
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_blockages = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False

view = klay.LayoutView()
view.load_layout(def_file, options, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.clear_layers()

layout = view.cellview(0).layout()
styles = {
    "OUTLINE": (0x9aa7b8, 0x5d6d82, 1),
    "M4.OBS": (0xf3e2b3, 0x8a5a00, 0),
    "M4.PIN": (0xc0392b, 0xc0392b, 0),
    "M5.PIN": (0x27ae60, 0x27ae60, 0),
    "M6.PIN": (0x2e5cd6, 0x2e5cd6, 0),
}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name
    if name not in styles:
        continue
    fill, frame, pattern = styles[name]
    node = klay.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = layout.top_cell().dbbox()
width = 2400
height = int(width * box.height() / box.width())
output = os.path.join(stage_dir, "layout.png")
view.save_image(output, width, height)
print("wrote", output)
sys.exit(0 if os.path.exists(output) else 1)
