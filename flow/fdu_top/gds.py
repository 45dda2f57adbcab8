# Streams fdu_top's DEF to GDS with the kit's cell layouts and the tile's own GDS, run as:
#   $PYTHON_EXE flow/fdu_top/gds.py DEF TILE_GDS GDS
# The kit has LEF and Liberty alone for the fakeram SRAMs, so their cells stay empty and
# sign-off takes them as black boxes.

import os
import re
import sys
import tempfile

import klayout.db as db

def_file, tile_gds, gds_file = sys.argv[1:4]
design = os.environ["DESIGN"]
tile = os.environ["TILE_MASTER"]
macro_lefs = [os.path.abspath(path) for path in os.environ["MACRO_LEFS"].split()]
empty_allowed = re.compile(r"^fakeram_")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = sorted(set(os.environ["VT_LIST"].split()) | {"RVT"})
tags = [flavour.replace("VT", "") for flavour in flavours]

# LEF and GDS paths are given in full, because the technology file's own paths count
# from the DEF's folder and a miss only costs the vias, with a warning.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags]
    + macro_lefs
)
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in tags]
for path in options.lefdef_config.lef_files + cell_gds + [tile_gds]:
    if not os.path.exists(path):
        sys.exit(f"gds: {path} is missing")

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()


# Cell abstracts from the LEF give way to the kit's layouts, vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
kit_cells = set()
for path in cell_gds:
    kit = db.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())
    layout.read(path)

# Tile
# The tile's copies of kit cells are emptied so that its instances land on the kit's own
# layouts, and its vias are renamed, since a via of the same name at the top may differ.
tile_layout = db.Layout()
tile_layout.read(tile_gds)
if tile_layout.cell(tile) is None:
    sys.exit(f"gds: {tile_gds} has no cell {tile}")
for cell in tile_layout.each_cell():
    if cell.name in kit_cells:
        cell.clear()
    elif cell.name != tile:
        cell.name = f"{tile}_{cell.name}"
with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(gds_file))) as scratch:
    prepared = os.path.join(scratch, "tile.gds")
    tile_layout.write(prepared)
    layout.read(prepared)

# Only the design's own tree is written
stream = db.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

errors = []
empty = []
for cell in stream.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            empty.append(cell.name)
        else:
            errors.append(f"cell {cell.name} has no layout")
    elif cell.name != design and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is an orphan")

# Tile copies at their DEF places
# The DEF gives each copy's lower-left corner after its orientation. A LEF that the reader
# did not find becomes an empty dummy, and every flipped copy then lands one tile height off.
placements = {}
with open(def_file) as text:
    for line in text:
        match = re.match(rf"\s*-\s+(\S+)\s+{tile}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            placements[match.group(1)] = (int(match.group(2)), int(match.group(3)))
tile_box = stream.cell(tile).dbbox()
found = 0
for instance in top.each_inst():
    if instance.cell.name != tile:
        continue
    found += 1
    box = instance.dbbox()
    if not any(abs(box.left - x / 1000.0) < 1e-4 and abs(box.bottom - y / 1000.0) < 1e-4
               and abs(box.width() - tile_box.width()) < 1e-4 for x, y in placements.values()):
        errors.append(f"a copy of {tile} at {box} is at no DEF place of the tile")
if found != len(placements):
    errors.append(f"{found} copies of {tile} in the GDS, {len(placements)} in the DEF")
if errors:
    sys.exit("gds: " + "; ".join(errors))

stream.write(gds_file)
print(f"gds: black boxes without layout: {', '.join(sorted(empty))}")
print(f"gds: {gds_file}, {sum(1 for _ in stream.each_cell())} cells")
