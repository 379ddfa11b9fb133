# ==============================================================================
# power_breakdown.py        Sign-off power by unit group and cell class
# ==============================================================================

import collections
import csv
import re
import sys

from unit_cells import GROUPS, group_of, read_netlist, unit_of, units

CLASSES = ["clock", "sequential", "combinational", "macro"]
CLOCK_PORTS = {"clk", "axil_clk"}


def connections(path):
    """Pin to net of every cell instance of a flat netlist"""
    text = open(path).read()
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    pins = {}
    for match in pattern.finditer(text):
        name = match.group(2).lstrip("\\")
        pins[name] = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
    return pins


def clock_cells(pins):
    """Buffers, inverters and gates reached from a clock port through clock inputs"""
    drivers = collections.defaultdict(list)
    for name, connected in pins.items():
        for pin, net in connected.items():
            if pin in ("A", "CLK"):
                drivers[net].append(name)
    found = set()
    nets = list(CLOCK_PORTS)
    while nets:
        net = nets.pop()
        for name in drivers.get(net, []):
            connected = pins[name]
            output = connected.get("X") or connected.get("Y") or connected.get("GCLK")
            if name in found or output is None:
                continue
            found.add(name)
            nets.append(output)
    return found


def cell_class(master, name, clock):
    if master.startswith("RM_"):
        return "macro"
    if name in clock:
        return "clock"
    if "dfrbp" in master:
        return "sequential"
    return "combinational"


def main(table_path, netlist_path):
    instances, sinks = read_netlist(netlist_path)
    unit = units(instances, sinks)
    unit_by_name = {name: unit.get(index, "top") for index, (master, name, outputs) in enumerate(instances)}
    clock = clock_cells(connections(netlist_path))

    # Watts by group and class, leakage apart
    dynamic = collections.defaultdict(collections.Counter)
    leakage = collections.Counter()
    missing = 0
    filler = 0.0
    with open(table_path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name = row["instance"]
            if name not in unit_by_name:
                if re.match(r"sg13g2_(fill|decap)_", row["cell"]):
                    filler += float(row["total_w"])
                    continue
                missing += 1
            group = group_of(unit_by_name.get(name, unit_of(name)))
            internal = float(row["internal_w"])
            switching = float(row["switching_w"])
            dynamic[group][cell_class(row["cell"], name, clock)] += internal + switching
            leakage[group] += float(row["leakage_w"])
    if missing:
        print(f"{missing} instances of the power table are not in the netlist", file=sys.stderr)
        sys.exit(1)

    width = max(len(title) for title, members in GROUPS)
    columns = CLASSES + ["leakage", "total"]
    rule = "=" * width + "  " + "  ".join("=" * 13 for column in columns)
    print(rule)
    print(f"{'Units (mW)':<{width}}  " + "  ".join(f"{column.capitalize():>13}" for column in columns))
    print(rule)
    totals = collections.Counter()
    for title, members in GROUPS:
        row = {column: dynamic[title][column] * 1e3 for column in CLASSES}
        row["leakage"] = leakage[title] * 1e3
        row["total"] = sum(row.values())
        totals.update(row)
        print(f"{title:<{width}}  " + "  ".join(f"{row[column]:>13.2f}" for column in columns))
    print(f"{'Total':<{width}}  " + "  ".join(f"{totals[column]:>13.2f}" for column in columns))
    print(rule)
    print(f"clock cells: {len(clock)}, filler cells {filler * 1e3:.3f} mW")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
