import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# UNITS
# In the order of the data flow. A cell belongs to the first unit whose
# instance path it starts with. The DEF escapes the brackets of g_lane[n],
# and the reader takes the backslashes out.
UNITS = [
    ("intake", ("u_intake/",), 0x0067A5),
    ("mask generator", ("u_mask_gen/",), 0xA1CAF1),
    ("front end", ("u_eval_front/",), 0x008856),
    ("lane 0", ("g_lane[0].",), 0xF38400),
    ("lane 1", ("g_lane[1].",), 0xBE0032),
    ("lane 2", ("g_lane[2].",), 0xE68FAC),
    ("lane 3", ("g_lane[3].",), 0x875692),
    ("ranking", ("u_split_rank/",), 0x882D17),
    ("blend and SATD", ("u_blend_satd/", "u_blend_clock_gate/"), 0xF3C300),
    ("decision", ("u_decision/",), 0x8DB600),
    ("chain", ("u_chain/",), 0x222222),
    ("sequencer", ("u_sequencer/",), 0xC2B280),
    ("registers", ("u_regs/",), 0xF99379),
    ("record counters", ("u_counters/",), 0xE6007E),
    ("SRAM read registers", ("u_pred_a0/", "u_pred_a1/", "u_pred_b0/", "u_pred_b1/", "u_pred_a/", "u_pred_b/", "u_source/", "u_weight/"),
     0x7FB2B8),
    ("reset pipes", ("u_core_reset/", "u_cfg_reset/"), 0x654522),
]
BUFFERS = ("clock and repair buffers", 0xD4D4D4)
OTHER = ("other", 0xFF00FF)

# Spare cells are drawn on top, each as a square marker larger than the cell,
# so that they show at the README's scale. --spares-used names the spares that
# an ECO took, one name at the start of each line.
SPARES_FREE = ("spare cells, free", 0x00C8FF)
SPARES_USED = ("spare cells, used by the ECO", 0xFF0000)
SPARE_MARKER = 1.6  # um, the half side of a marker

# Cells that the flow adds sit at the top level, or inside a unit under one of
# these names (hold and repair buffers, port buffers, the tree's own cells).
BUFFER_NAME = re.compile(r"(hold|rebuffer|input|output|clkbuf|clock_|chain_delay|chain_(south|north)_leaf|load_slew)[^/]*$")
MACRO_HEIGHT = 5.0  # um; every standard cell is far lower
CHARACTER_WIDTH = 8  # px in the view's font, as measured; labels keep their pixel size at any scale


def unit_of(name):
    leaf = name.rsplit("/", 1)[-1]
    if "/" not in name or BUFFER_NAME.match(leaf):
        return BUFFERS[0]
    for unit, prefixes, color in UNITS:
        if name.startswith(prefixes):
            return unit
    return OTHER[0]


def main():
    parser = argparse.ArgumentParser(description="Draws the routed layout with every cell coloured by its unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400, help="pixels")
    parser.add_argument("--spares-used", help="file whose lines start with the names of the spares in use")
    args = parser.parse_args()

    # LAYOUT
    # Only the cells' outlines are read, with each instance's DEF name kept as a property.
    options = kdb.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = os.environ["LEF_FILES"].split()
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    lefdef.instance_property_name = "name"
    lefdef.produce_cell_outlines = True
    for switch in ("obstructions", "pins", "lef_pins", "routing", "special_routing", "via_geometry", "blockages",
                   "labels", "lef_labels", "fills", "regions"):
        setattr(lefdef, "produce_" + switch, False)
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    die = layout.top_cell().dbbox()
    physical = set(os.environ.get("PHYSICAL_CELLS", "").split())

    # CELLS BY UNIT
    picture = kdb.Layout()
    picture.dbu = layout.dbu
    top = picture.create_cell("units")
    groups = [(unit, color) for unit, prefixes, color in UNITS] + [BUFFERS, OTHER, SPARES_FREE, SPARES_USED]
    used = set()
    if args.spares_used:
        with open(args.spares_used) as handle:
            used = {line.split()[0] for line in handle if line.strip()}
    layers = {unit: picture.layer(number + 1, 0) for number, (unit, color) in enumerate(groups)}
    counts = {unit: 0 for unit, color in groups}
    macros = []
    for instance in layout.top_cell().each_inst():
        name = instance.property("name")
        if name is None or instance.cell.name in physical:
            continue
        box = instance.dbbox()
        if box.height() > MACRO_HEIGHT:
            macros.append((name.rsplit("/", 1)[0], box))
            continue
        if name.startswith("spare_"):
            unit = SPARES_USED[0] if name in used else SPARES_FREE[0]
            box = kdb.DBox(box.center().x - SPARE_MARKER, box.center().y - SPARE_MARKER,
                           box.center().x + SPARE_MARKER, box.center().y + SPARE_MARKER)
        else:
            unit = unit_of(name)
        counts[unit] += 1
        top.shapes(layers[unit]).insert(box)
    # The record counters exist from release 1.1 on.
    empty = [unit for unit, prefixes, color in UNITS if counts[unit] == 0 and unit != "record counters"]
    if empty or not macros:
        sys.exit(f"unit_picture: FAIL: no cells of {', '.join(empty) or 'any macro'} in {args.def_file}")

    # MACROS AND OUTLINE
    # A macro too narrow for its name goes without it.
    margin = 4.0
    scale = args.width / (die.width() + 2 * margin)
    outline_layer = picture.layer(100, 0)
    text_layer = picture.layer(101, 0)
    top.shapes(outline_layer).insert(die)
    for name, box in macros:
        top.shapes(outline_layer).insert(box)
        if len(name) * CHARACTER_WIDTH / scale < box.width():
            label = kdb.DText(name, box.center().x, box.center().y)
            label.halign = kdb.HAlign.HAlignCenter
            label.valign = kdb.VAlign.VAlignCenter
            top.shapes(text_layer).insert(label)

    # LEGEND
    # Below the die, in columns as wide as the longest entry, so that no label
    # runs under the next column's swatch. Sizes are in pixels.
    layers["SRAM macros"] = outline_layer
    counts["SRAM macros"] = len(macros)
    entries = [(unit, color) for unit, color in groups if counts[unit] > 0] + [("SRAM macros", 0x000000)]
    labels = [f"{unit} ({counts[unit]:,})" for unit, color in entries]
    swatch = 10
    gap = 5
    spacing = 16
    column = swatch + gap + CHARACTER_WIDTH * max(len(label) for label in labels) + spacing
    columns = max(1, int((args.width - 2 * margin * scale + spacing) // column))
    rows = -(-len(entries) // columns)
    pitch = 18 / scale
    for number, ((unit, color), text) in enumerate(zip(entries, labels)):
        x = die.left + (number // rows) * column / scale
        y = die.bottom - 2 * margin - (number % rows) * pitch
        top.shapes(layers[unit]).insert(kdb.DBox(x, y - swatch / scale, x + swatch / scale, y))
        label = kdb.DText(text, x + (swatch + gap) / scale, y - swatch / scale / 2)
        label.valign = kdb.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)
    legend_bottom = die.bottom - 2 * margin - rows * pitch

    # IMAGE
    view = klay.LayoutView()
    view.show_layout(picture, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.clear_layers()
    styles = [(layers[unit], color, color, 0, 1) for unit, color in groups]
    styles += [(outline_layer, 0xFFFFFF, 0x000000, 1, 2), (text_layer, 0x000000, 0x000000, 0, 0)]
    for index, fill, frame, pattern, frame_width in styles:
        info = picture.get_info(index)
        node = klay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = frame_width
        view.insert_layer(view.end_layers(), node)

    area = kdb.DBox(die.left - margin, legend_bottom - margin, die.right + margin, die.top + margin)
    height = int(round(area.height() * scale))
    view.zoom_box(area)
    view.save_image(args.out, args.width, height)
    for unit, color in entries:
        print(f"{unit:26s} {counts[unit]:7,d}")
    print(f"{len(macros)} macros, wrote {args.out}")
    sys.exit(0 if os.path.exists(args.out) else 1)


if __name__ == "__main__":
    main()
