# ==============================================================================
# def_to_gds.py        Stream a routed DEF to GDS with the cells' layouts
# ==============================================================================

import os
import sys

import klayout.db as db

names = globals()
def_file = names["def"]
gds_file = names["gds"]
top_name = names["top"]
lef_files = [os.path.abspath(path) for path in names["lefs"].split()]
cell_files = [os.path.abspath(path) for path in names["cells"].split()]

# ------------------------------------------------------------------------------
# Read the DEF
# ------------------------------------------------------------------------------

# The technology's LEF and map paths would count from the DEF's folder, so
# both are given whole
technology = db.Technology()
technology.load(names["lyt"])
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(names["lyt"])),
                                              options.lefdef_config.map_file)
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_file}")

# ------------------------------------------------------------------------------
# Replace the abstracts
# ------------------------------------------------------------------------------

abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        abstracts.add(cell.name)

for path in cell_files:
    layout.read(path)

empty = sorted(name for name in abstracts
               if layout.cell(name) is not None and layout.cell(name).is_empty()
               and not name.startswith("RM_IHPSG13_1P_BITKIT"))
if empty:
    sys.exit("no layout for " + " ".join(empty))

# The libraries' unused cells would stand as further top cells
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ------------------------------------------------------------------------------
# Block pins
# ------------------------------------------------------------------------------

# A block pin needs its metal on the drawing purpose as well as the pin
# purpose. The kit's map draws both, and any pin shape left bare is copied.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2 or top.shapes(index).is_empty():
        continue
    drawn = layout.layer(info.layer, 0)
    bare = db.Region(top.shapes(index)) - db.Region(top.shapes(drawn))
    if not bare.is_empty():
        top.shapes(drawn).insert(bare)
        copied += bare.count()

layout.write(gds_file)
print(f"{gds_file}: {copied} bare pin shapes drawn on metal")
