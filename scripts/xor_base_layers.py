# ==============================================================================
# xor_base_layers.py        Base-layer XOR of two layouts
# ==============================================================================

# klayout -b -r scripts/xor_base_layers.py -rd a=B0.gds -rd b=B1.gds -rd report=FILE
# or: $PYTHON_EXE scripts/xor_base_layers.py B0.gds B1.gds FILE

import os
import re
import sys
import time

import klayout.db as db

names = globals()
if "a" in names and "b" in names:
    file_a, file_b, report_file = names["a"], names["b"], names["report"]
    threads = int(names.get("threads", 4))
    tile_um = float(names.get("tile", 200.0))
else:
    file_a, file_b, report_file = sys.argv[1:4]
    threads = int(os.environ.get("THREADS", 4))
    tile_um = 200.0

# Metal1 to TopMetal2 with their vias, and the MIM layers between them, may
# change in a metal-only revision. Every other layer number is a base layer,
# known to the kit or not.
metal_stack = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
               "Metal5", "MIM", "Vmim", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


def fail(message):
    print(f"XOR ERROR {message}")
    sys.exit(2)


# ------------------------------------------------------------------------------
# Kit layer names
# ------------------------------------------------------------------------------

layer_properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
try:
    with open(layer_properties) as stream:
        properties = stream.read()
except OSError as error:
    fail(f"can't read the kit's layer table: {error}")

layer_names = {}
for name, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)[^<]*</source>", properties):
    layer_names[(int(layer), int(datatype))] = name
metal_numbers = {layer for (layer, datatype), name in layer_names.items() if name.split(".")[0] in metal_stack}
if len(metal_numbers) != len(metal_stack):
    fail(f"found {len(metal_numbers)} of the {len(metal_stack)} metal stack layers in {layer_properties}")

# ------------------------------------------------------------------------------
# Read both layouts
# ------------------------------------------------------------------------------

started = time.time()
layouts = []
for path in (file_a, file_b):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    layouts.append((layout, tops[0]))

(layout_a, top_a), (layout_b, top_b) = layouts
if abs(layout_a.dbu - layout_b.dbu) > 1e-9:
    fail(f"database units differ ({layout_a.dbu} and {layout_b.dbu})")
if top_a.name != top_b.name:
    fail(f"top cells differ ({top_a.name} and {top_b.name})")
print(f"read both layouts in {time.time() - started:.1f} s")


# ------------------------------------------------------------------------------
# Flat shape counts
# ------------------------------------------------------------------------------

# Each cell's shapes times the number of its placements under the top
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = sum(layout.cell(cell).shapes(index).size() * count for cell, count in placements.items())
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


counts_a = flat_counts(layout_a, top_a)
counts_b = flat_counts(layout_b, top_b)
pairs = sorted(set(counts_a) | set(counts_b))


# ------------------------------------------------------------------------------
# Tiled XOR
# ------------------------------------------------------------------------------

class Totals(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.count = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        area, count = obj
        self.area += area
        self.count += count


frame = top_a.dbbox() + top_b.dbbox()
processor = db.TilingProcessor()
processor.frame = frame
processor.dbu = layout_a.dbu
processor.tile_size(tile_um, tile_um)
processor.threads = threads

totals = {}
markers = {}
for number, (layer, datatype) in enumerate(pairs):
    for side, layout, top in (("a", layout_a, top_a), ("b", layout_b, top_b)):
        processor.input(f"{side}{number}", layout, top.cell_index(), layout.layer(layer, datatype))
    totals[(layer, datatype)] = Totals()
    processor.output(f"t{number}", totals[(layer, datatype)])
    script = f"var x = (a{number} ^ b{number}) & _tile; _output(t{number}, [x.area, x.count], false)"
    if layer not in metal_numbers:
        markers[(layer, datatype)] = db.Region()
        processor.output(f"m{number}", markers[(layer, datatype)])
        script += f"; _output(m{number}, x)"
    processor.queue(script)

started = time.time()
try:
    processor.execute("base-layer XOR")
except Exception as error:
    fail(f"XOR stopped: {error}")
print(f"XOR of {len(pairs)} layers in {time.time() - started:.1f} s on {threads} threads, {tile_um:g} um tiles")

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

dbu = layout_a.dbu
rows = []
failed = []
for layer, datatype in pairs:
    group = "metal" if layer in metal_numbers else "base"
    shapes_a = counts_a.get((layer, datatype), 0)
    shapes_b = counts_b.get((layer, datatype), 0)
    area = totals[(layer, datatype)].area * dbu * dbu
    count = totals[(layer, datatype)].count
    if (layer, datatype) in markers:
        count = markers[(layer, datatype)].merged().count()
    differs = area > 0 or shapes_a != shapes_b
    if group == "metal":
        result = "info" if differs else "same"
    else:
        result = "FAIL" if differs else "same"
        if differs:
            failed.append((layer, datatype))
    rows.append((layer, datatype, layer_names.get((layer, datatype), "unknown"), group,
                 shapes_a, shapes_b, area, count, result))

heading = ("layer", "dtype", "name", "group", "shapes A", "shapes B", "XOR um2", "XOR polys", "result")
lines = [f"A {os.path.abspath(file_a)}",
         f"B {os.path.abspath(file_b)}",
         f"top {top_a.name}, dbu {dbu} um, frame {frame}",
         "",
         "%5s %5s  %-18s %-5s %12s %12s %14s %9s  %s" % heading]
for row in rows:
    lines.append("%5d %5d  %-18s %-5s %12d %12d %14.4f %9d  %s" % row)
lines.append("")

for layer, datatype in failed:
    region = markers[(layer, datatype)].merged()
    for polygon in list(region.each())[:5]:
        box = polygon.bbox().to_dtype(dbu)
        lines.append(f"{layer}/{datatype} differs at {box}")
if failed:
    lines.append("")

base = [row for row in rows if row[3] == "base"]
lines.append(f"XOR {'FAIL' if failed else 'PASS'}: {len(failed)} of {len(base)} base layers differ, "
             f"{sum(1 for row in rows if row[8] == 'info')} metal layers differ (information)")

os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
with open(report_file, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
