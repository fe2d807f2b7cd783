import os
import re
import sys

import pya

design = os.environ["DESIGN_NAME"]
stage_dir = os.environ["STAGE_DIR"]
def_file = os.path.join(stage_dir, design + ".def")
gds_file = os.path.join(stage_dir, design + ".gds")
black_boxes = re.compile(os.environ["GDS_BLACK_BOXES"].strip())

# LAYER MAP AND LEF
# The platform's .lyt names its LEF files relative to the DEF's folder, which
# loses every via without an error when the DEF lies elsewhere. The LEF files
# are therefore given here by their full paths.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELLS FROM GDS
# The cells that the DEF made from LEF views are emptied and filled again from
# the kit's GDS, so that they stay instances of their own cells.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["GDS_FILES"].split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        print(f"ERROR {cell.name} has no layout in the GDS files")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR {cell.name} is placed nowhere")
        errors += 1

# PINS
# The DEF's pins land on the .PIN purpose only; a copy on the drawn layer lets
# the layout checks trace the top's wires into them.
for info in list(merged.layer_infos()):
    if info.datatype != 251:
        continue
    drawn = merged.layer(info.layer, 0)
    merged_top.shapes(drawn).insert(merged_top.shapes(merged.layer(info)))

merged.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
