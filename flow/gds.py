import os
import sys

import klayout.db as db

top_name = os.environ["DESIGN_NAME"]
def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
lef_files = os.environ["LEF_FILES"].split()
cell_gds_files = os.environ["CELL_GDS_FILES"].split()
black_boxes = set(os.environ.get("BLACK_BOXES", "").split())

# the platform's layer map, with the LEF files named in full, since the
# technology file counts its own LEF path from the DEF's folder
technology = db.Technology()
technology.load(os.environ["LAYER_TECH_FILE"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{def_file} holds no cell {top_name}")

# the kit's layouts replace the cells' LEF views, and vias stay as read
masters = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if "_ASAP7_75t_" in cell.name or cell.name in black_boxes:
        masters.add(cell.name)
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

# a copy that holds only what the top uses, so no unused cell of the kit goes along
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name in masters)
missing = [name for name in empty if name not in black_boxes]
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
if empty:
    print(f"black boxes without layout: {' '.join(empty)}")

result.write(gds_file)
pins = sum(1 for layer in result.layer_infos() if layer.datatype == 251)
labels = sum(1 for layer in result.layer_infos() if layer.datatype == 2)
print(f"wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells, pin layers {pins}, label layers {labels}")
