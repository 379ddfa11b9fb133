# ==============================================================================
# share_ties.py        Shared tie cells in a synthesized netlist
# ==============================================================================

# python3 scripts/share_ties.py IN.v OUT.v FANOUT

import collections
import re
import sys

TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")

source, target, fanout = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
instance_pattern = re.compile(r"^[ \t]*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\n", re.M | re.S)
token_pattern = re.compile(r"\\\S+|[^\s{},()]+")

# ------------------------------------------------------------------------------
# Tie cells and their loads
# ------------------------------------------------------------------------------

ties = {}
loads = collections.defaultdict(list)
for match in instance_pattern.finditer(text):
    master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
        tokens = token_pattern.findall(nets)
        if master in TIE_CELLS:
            ties[tokens[0]] = (master, match)
            continue
        for index, net in enumerate(tokens):
            loads[net].append((master, name, pin, len(tokens) - 1 - index))

for net in ties:
    if not loads[net]:
        sys.exit(f"share_ties.py: tie net {net} has no load")
    if len(loads[net]) > fanout:
        sys.exit(f"share_ties.py: tie net {net} has {len(loads[net])} loads")


# A flop's pins belong to its register, named without the bit and the Yosys
# cell suffix. Other pins go by instance and port.
def register_of(load):
    master, name, pin, bit = load
    if "dfrbp" not in master:
        return None
    found = re.fullmatch(r"(.*)\[(\d+)\]", name.split("$")[0])
    return (found.group(1), int(found.group(2))) if found else (name.split("$")[0], 0)


def order(net):
    load = min(loads[net], key=lambda entry: (entry[1], entry[2], entry[3]))
    register = register_of(load)
    if register:
        return (0, register[0]), register[1]
    return (1, load[1], load[2]), load[3]


# ------------------------------------------------------------------------------
# Groups of at most FANOUT pins
# ------------------------------------------------------------------------------

# Each register's bits stay together in bit order. A register that fits
# in the room left joins the open tie, and any other opens a new one. A tie
# on a named net keeps its own cell, since only Yosys's numbered nets can go.
rename = {}
report = []
for master in TIE_CELLS:
    nets = [net for net, (kind, match) in ties.items() if kind == master]
    groups = [[net] for net in nets if not re.fullmatch(r"_\d+_", net)]
    registers = collections.defaultdict(list)
    for net in nets:
        if re.fullmatch(r"_\d+_", net):
            key, bit = order(net)
            registers[key].append((bit, net))

    room = 0
    for key in sorted(registers):
        members = [net for bit, net in sorted(registers[key])]
        if sum(len(loads[net]) for net in members) > room:
            room = 0
        for net in members:
            if len(loads[net]) > room:
                groups.append([])
                room = fanout
            groups[-1].append(net)
            room -= len(loads[net])

    for group in groups:
        for net in group[1:]:
            rename[net] = group[0]
    report.append((master, len(nets), len(groups), sum(len(loads[net]) for net in nets)))

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

dropped = {ties[net][1].start() for net in rename}


def connect(match):
    body = token_pattern.sub(lambda token: rename.get(token.group(0), token.group(0)), match.group(3))
    return text[match.start():match.start(3)] + body + text[match.end(3):match.end()]


pieces = []
position = 0
for match in instance_pattern.finditer(text):
    pieces.append(text[position:match.start()])
    if match.start() not in dropped:
        pieces.append(connect(match))
    position = match.end()
pieces.append(text[position:])
shared = "".join(pieces)
shared = re.sub(r"^[ \t]*wire (_\d+_);\n", lambda wire: "" if wire.group(1) in rename else wire.group(0), shared, flags=re.M)

header = f"/* Tie cells then shared by scripts/share_ties.py from {source}, at most {fanout} pins a cell */\n"
with open(target, "w") as output:
    output.write(shared.replace("\n", "\n" + header, 1))

width = max(len(master) for master in TIE_CELLS)
print(f"{'Tie':<{width}}  {'Before':>7}  {'After':>7}  {'Pins':>7}")
for master, before, after, pins in report:
    print(f"{master:<{width}}  {before:>7,}  {after:>7,}  {pins:>7,}")
