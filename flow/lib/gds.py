# Streams a block's DEF to GDS with the kit's cell layouts, run as:
#   $PYTHON_EXE flow/lib/gds.py DESIGN DEF GDS
# Cells stay instances of the kit's layouts, and layers follow the platform's map.

import os
import sys

import klayout.db as db

design, def_file, gds_file = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = sorted(set(os.environ["VT_LIST"].split()) | {"RVT"})
tags = [flavour.replace("VT", "") for flavour in flavours]

# LEF and GDS paths are given in full, because the technology file's own paths count
# from the DEF's folder and a miss only costs the vias, with a warning.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags
]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in tags]
for path in options.lefdef_config.lef_files + cell_gds:
    if not os.path.exists(path):
        sys.exit(f"gds: {path} is missing")

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cell abstracts from the LEF give way to the kit's layouts, vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Only the design's own tree is written
stream = db.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

errors = []
for cell in stream.each_cell():
    if cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
    elif cell.name != design and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is an orphan")
if errors:
    sys.exit("gds: " + "; ".join(errors))

stream.write(gds_file)
print(f"gds: {gds_file}, {sum(1 for _ in stream.each_cell())} cells")
