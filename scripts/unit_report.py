# ==============================================================================
# unit_report.py        Placed area and extent of each unit
# ==============================================================================

import collections
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
output = open(sys.argv[2], "w") if len(sys.argv) > 2 else sys.stdout

# Units at the second level of the hierarchy, named by their flops
depth = {"u_front": 2, "u_transform": 2, "u_back": 2}


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] in depth and len(parts) > depth[parts[0]]:
        return ".".join(parts[:depth[parts[0]]])
    return parts[0]


# Seeds: named cells
unit = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    name = inst.getName()
    if name.startswith("spare_"):
        unit[name] = "spares"
    elif not name.startswith("_") and "." in name:
        unit[name] = unit_of(name)

# Unnamed cells join the unit that most of their neighbours belong to
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    members = [iterm.getInst().getName() for iterm in net.getITerms()]
    if len(members) > 40:
        continue
    for name in members:
        neighbours[name].extend(other for other in members if other != name)

for _ in range(30):
    changed = 0
    for inst in block.getInsts():
        name = inst.getName()
        if name in unit or inst.getMaster().isBlock():
            continue
        votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
        if votes:
            unit[name] = votes.most_common(1)[0][0]
            changed += 1
    if changed == 0:
        break

# Inner macro row: the macros whose name holds tb1
inner = [inst.getBBox() for inst in block.getInsts()
         if inst.getMaster().isBlock() and "tb1" in inst.getName()]
inner_low = min(box.yMin() for box in inner) if inner else 0
inner_high = max(box.yMax() for box in inner) if inner else 0
inner_west = min(box.xMin() for box in inner) - 20 * units if inner else 0

area = collections.Counter()
south = collections.Counter()
under = collections.Counter()
north = collections.Counter()
bounds = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    name = unit.get(inst.getName(), "unassigned")
    master = inst.getMaster()
    cell = master.getWidth() * master.getHeight() / units / units
    area[name] += cell
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    centre = (box.yMin() + box.yMax()) // 2
    if centre < inner_low:
        south[name] += cell
        if box.xMax() > inner_west:
            under[name] += cell
    elif centre > inner_high:
        north[name] += cell
    low_x, low_y, high_x, high_y = bounds.get(name, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    bounds[name] = (min(low_x, box.xMin()), min(low_y, box.yMin()),
                    max(high_x, box.xMax()), max(high_y, box.yMax()))

print("%-28s %10s  %-30s %7s %7s %7s %7s" % ("unit", "area um2", "bounding box um", "south", "under", "row", "north"), file=output)
for name, total in sorted(area.items(), key=lambda item: -item[1]):
    low_x, low_y, high_x, high_y = (value / units for value in bounds.get(name, (0, 0, 0, 0)))
    level = total - south[name] - north[name]
    print("%-28s %10.0f  %6.0f %6.0f %6.0f %6.0f   %6.1f%% %6.1f%% %6.1f%% %6.1f%%" % (
        name, total, low_x, low_y, high_x, high_y, 100 * south[name] / total,
        100 * under[name] / total, 100 * level / total, 100 * north[name] / total), file=output)
print("inner row from y = %.1f to %.1f um; under = south and east of x = %.1f um" % (
    inner_low / units, inner_high / units, inner_west / units), file=output)
