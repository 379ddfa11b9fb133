# ==============================================================================
# check_floorplan.py        Placed design against floorplan and scan targets
# ==============================================================================

import math
import re
import sys

import odb

SETTINGS = "flow/settings.tcl"

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
HALO = 20.0
PIN_CORNER = 120.0
BANK_CHANNEL = (580.0, 620.0)
BAND_CHANNEL = (155.0, 165.0)
PASSAGE = 150.0
CHANNEL_UNITS = r"u_transform\.|u_front\.u_fill_writer\."
FLUSH = 1.0
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS = 8
BALANCE = 0.10
MANUFACTURING_GRID = 5

# Name, instance pattern, orientation
MACROS = [
    ("tb0a", "tb0a", "R0"), ("tb0b", "tb0b", "R0"),
    ("tb1a", "tb1a", "MX"), ("tb1b", "tb1b", "MX"),
    ("dt0", "dt0", "MX"), ("dt1", "dt1", "MX"),
    ("qt", "qt", "MX"), ("ec", "ec", "MX"),
    ("ob0", "ob0", "MX"), ("ob1", "ob1", "R0"),
]

PIN_SIDES = [
    (r"s_axis_", "west"),
    (r"m_axis_", "east"),
    (r"s_axil_|irq$", "north"),
    (r"clk$|axil_clk$|rst_n$|axil_rst_n$|scan_|test_mode$", "south"),
]
CLOCK_PINS = {"clk", "axil_clk", "rst_n", "axil_rst_n"}

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)
    return bool(condition)


def settings(path):
    with open(path) as file:
        text = file.read()
    values = {}
    for match in re.finditer(r"^source\s+(\S+)|^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        if match.group(1):
            values.update(settings(match.group(1)))
        else:
            values[match.group(2)] = match.group(3).strip("{}").split()
    return values


def master_area(master, units):
    return master.getWidth() * master.getHeight() / units / units


def grid_down(value, pitch):
    return round(math.floor(value / pitch + 1e-6) * pitch * 1000) / 1000


def grid_up(value, pitch):
    return round(math.ceil(value / pitch - 1e-6) * pitch * 1000) / 1000


def main(path, settings_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    um = lambda value: value / units
    flow = settings(settings_path)

    # --------------------------------------------------------------------------
    # Flow settings
    # --------------------------------------------------------------------------

    check(float(flow["utilization"][0]) == UTILIZATION, f"flow utilization {flow['utilization'][0]}")
    check(float(flow["aspect"][0]) == ASPECT, f"flow aspect {flow['aspect'][0]}")
    check(float(flow["halo"][0]) == HALO, f"flow halo {flow['halo'][0]} um")
    check(int(flow["scan_chains"][0]) == CHAINS, f"flow scan chains {flow['scan_chains'][0]}")
    low, high = flow["signal_layers"]
    check(low in ROUTING_LAYERS and high == ROUTING_LAYERS[-1], f"flow signal layers {low} to {high}")

    # --------------------------------------------------------------------------
    # Core and starting utilization
    # --------------------------------------------------------------------------

    width, height = um(core.dx()), um(core.dy())
    check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE, f"core {width:.1f} x {height:.1f} um, aspect {width / height:.3f}")

    cell_area = macro_area = spare_area = 0.0
    tiles = set()
    tile = round(float(flow["spare_tile"][0]) * units)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += master_area(master, units)
        elif inst.getName().startswith("spare_"):
            spare_area += master_area(master, units)
        elif master.getType() == "CORE":
            cell_area += master_area(master, units)
            x, y = inst.getLocation()
            tiles.add(((x - core.xMin()) // tile, (y - core.yMin()) // tile))
    if spare_area == 0.0:
        group = flow["spare_group"]
        for kind, name, count in zip(group[0::3], group[1::3], group[2::3]):
            spare_area += int(count) * master_area(db.findMaster(name), units) * len(tiles)
        print(f"      spare groups estimated for {len(tiles)} tiles")
    start = (cell_area + spare_area + macro_area) / (width * height)
    check(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"starting utilization {100 * start:.2f}% (cells {cell_area:.0f}, spares {spare_area:.0f}, macros {macro_area:.0f} um2)")

    # --------------------------------------------------------------------------
    # Outline against the macro rows
    # --------------------------------------------------------------------------

    # Smallest core that takes each row as the floorplan stage places it,
    # found by growing the core a site or a row at a time
    size = {}
    for name, pattern, master in zip(flow["macros"][0::3], flow["macros"][1::3], flow["macros"][2::3]):
        found = db.findMaster(master)
        size[name] = (um(found.getWidth()), um(found.getHeight())) if found else None
    missing = [name for name, value in size.items() if value is None]
    if check(not missing, "macro masters of the flow settings in the database" + (f", {missing[0]} missing" if missing else "")):
        site, row = float(flow["site_width"][0]), float(flow["row_height"][0])
        halo = float(flow["halo"][0])
        gap = 2 * halo
        tb_w, tb_h = size["tb0a"]
        ob_w, ob_h = size["ob0"]
        passage_min = float(flow["passage_min"][0])
        bank, band = float(flow["bank_channel"][0]), float(flow["band_channel"][0])

        def inner_fits(core_width):
            tbb_x = grid_down(core_width - tb_w, site)
            return grid_down(tbb_x - gap - tb_w, site) >= passage_min

        def south_fits(core_width):
            x = grid_up(float(flow["pin_corner"][0]), site)
            for name in ("dt0", "dt1", "qt"):
                x = grid_up(x + size[name][0] + gap, site)
            return grid_down(core_width - ob_w, site) - (x + size["ec"][0]) >= gap

        def stack_fits(rows):
            north_y = grid_down(rows * row - tb_h, row)
            inner_y = grid_down(north_y - bank - tb_h, row)
            return inner_y - (grid_up(ob_h + band, row) + ob_h) >= gap

        inner_sites = south_sites = stack_rows = 1
        while not inner_fits(inner_sites * site):
            inner_sites += 1
        while not south_fits(south_sites * site):
            south_sites += 1
        while not stack_fits(stack_rows):
            stack_rows += 1
        rows = round(height / row)
        check(width >= inner_sites * site - 1e-3,
              f"inner row: TB1a, TB1b and the {passage_min:.0f} um passage need a core {inner_sites * site:.2f} um wide, core {width:.2f} um")
        check(width >= south_sites * site - 1e-3,
              f"south row: DT0, DT1, QT, EC and OB0 with {halo:.0f} um halos need a core {south_sites * site:.2f} um wide, core {width:.2f} um")
        check(rows >= stack_rows,
              f"east stack: with the {bank:.0f} um bank channel TB1b clears OB1's halo from {stack_rows} rows "
              f"({stack_rows * row:.1f} um) high, core {rows} rows ({height:.2f} um)")

    # --------------------------------------------------------------------------
    # Macros
    # --------------------------------------------------------------------------

    boxes = {}
    for name, key, orient in MACROS:
        found = [inst for inst in block.getInsts()
                 if inst.getMaster().isBlock() and re.search(rf"{key}\W+u_macro$", inst.getName())]
        check(len(found) == 1, f"{name}: one macro found")
        if len(found) != 1:
            continue
        inst = found[0]
        box = inst.getBBox()
        boxes[name] = (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))
        check(inst.getOrient() == orient, f"{name}: orientation {inst.getOrient()}, wanted {orient}")
        on_grid = box.xMin() % MANUFACTURING_GRID == 0 and box.yMin() % MANUFACTURING_GRID == 0
        site = round(float(flow["site_width"][0]) * units)
        check(on_grid and (box.xMin() - core.xMin()) % site == 0, f"{name}: on the manufacturing and site grid")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name}: fixed")
    if len(boxes) != len(MACROS):
        return

    x0, y0, x1, y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
    near = lambda a, b: abs(a - b) <= FLUSH + float(flow["row_height"][0])
    tb0a, tb0b, tb1a, tb1b = boxes["tb0a"], boxes["tb0b"], boxes["tb1a"], boxes["tb1b"]
    check(near(tb0a[3], y1) and near(tb0b[3], y1), "TB0a, TB0b: north row")
    check(near(tb0b[2], x1) and tb0a[2] <= tb0b[0], "TB0b flush east, TB0a west of it")
    check(tb1a[0] == tb0a[0] and tb1b[0] == tb0b[0], "TB1a, TB1b: under TB0a, TB0b")
    channel = tb0a[1] - tb1a[3]
    check(BANK_CHANNEL[0] <= channel <= BANK_CHANNEL[1], f"bank channel {channel:.1f} um")
    check(tb1a[0] - x0 >= PASSAGE, f"passage west of TB1a {tb1a[0] - x0:.1f} um")
    south = [boxes[name] for name in ("dt0", "dt1", "qt", "ec", "ob0")]
    check(all(near(box[1], y0) for box in south), "DT0, DT1, QT, EC, OB0: south row")
    check(south[0][0] - x0 >= PIN_CORNER - FLUSH
          and all(south[i][2] < south[i + 1][0] for i in range(3)),
          f"DT0, DT1, QT, EC from the west after a {south[0][0] - x0:.1f} um pin corner")
    ob0, ob1 = boxes["ob0"], boxes["ob1"]
    check(near(ob0[2], x1) and ob1[0] == ob0[0], "OB0 flush east, OB1 above it")
    band = ob1[1] - ob0[3]
    check(BAND_CHANNEL[0] <= band <= BAND_CHANNEL[1], f"output band channel {band:.1f} um")

    # No register of a channel unit under the inner row, whose wires would go
    # round the row's ends
    split = [inst.getName() for inst in block.getInsts()
             if re.match(CHANNEL_UNITS, inst.getName()) and inst.isPlaced()
             and um((inst.getBBox().yMin() + inst.getBBox().yMax()) // 2) < tb1a[1]
             and um(inst.getBBox().xMax()) > tb1a[0] - HALO]
    check(not split, f"{len(split)} channel unit cells under the inner row" + (f", {split[0]} first" if split else ""))

    kept = True
    names = list(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < 2 * HALO:
                kept = check(False, f"halos of {first} and {second} overlap, {gap:.1f} um apart")
    for name, (mx0, my0, mx1, my1) in boxes.items():
        rows = [row.getName() for row in block.getRows()
                if um(row.getBBox().xMax()) > mx0 - HALO + 0.01 and um(row.getBBox().xMin()) < mx1 + HALO - 0.01
                and um(row.getBBox().yMax()) > my0 - HALO + 0.01 and um(row.getBBox().yMin()) < my1 + HALO - 0.01]
        if rows:
            kept = check(False, f"{len(rows)} rows inside the halo of {name}, {rows[0]} first")
    check(kept, f"halos of {HALO:.0f} um kept by macros and rows")

    # --------------------------------------------------------------------------
    # Pins and layers
    # --------------------------------------------------------------------------

    die = block.getDieArea()
    placed = True
    south_pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        pins = bterm.getBPins()
        if not pins:
            placed = check(False, f"pin {name} is not placed")
            continue
        box = pins[0].getBBox()
        side = {box.xMin() <= die.xMin(): "west", box.xMax() >= die.xMax(): "east",
                box.yMin() <= die.yMin(): "south", box.yMax() >= die.yMax(): "north"}.get(True)
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        if side != wanted or layer not in ROUTING_LAYERS:
            placed = check(False, f"pin {name} on the {side} edge on {layer}, wanted {wanted}")
        if side == "south":
            south_pins[name] = box.xMin()
    clocks = [x for name, x in south_pins.items() if name in CLOCK_PINS]
    others = [x for name, x in south_pins.items() if name not in CLOCK_PINS]
    check(clocks and others and max(clocks) < min(others), "clocks and resets at the west end of the south edge")
    check(placed, "pins on their interface edges and routing layers")

    top = db.getTech().findLayer("TopMetal2")
    drawn = sum(1 for net in block.getNets() for wire in net.getSWires() for box in wire.getWires()
                if box.getTechLayer() == top)
    drawn += sum(1 for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
                 if box.getTechLayer() == top)
    check(drawn == 0, f"nothing on TopMetal2 ({drawn} shapes)")
    supply = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
              for pin in bterm.getBPins() for box in pin.getBoxes()}
    check(supply == {"TopMetal1"}, f"supply pins on {', '.join(sorted(supply)) or 'nothing'}")
    wired = {box.getTechLayer().getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
             for wire in net.getSWires() for box in wire.getWires() if box.getTechLayer()}
    check(wired <= set(ROUTING_LAYERS), "signal wires within Metal1 to Metal5")

    # --------------------------------------------------------------------------
    # Scan chains
    # --------------------------------------------------------------------------

    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") and inst.findITerm("CLK")]
    if not any(flop.findITerm("SCD").getNet() for flop in flops):
        print(f"skip  scan chains not stitched yet ({len(flops)} scan flops)")
        return

    lengths = []
    chained = set()
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        members = []
        while net:
            loads = [iterm.getInst() for iterm in net.getITerms()
                     if iterm.getMTerm().getName() == "SCD"]
            if len(loads) != 1 or loads[0].getName() in chained:
                break
            flop = loads[0]
            chained.add(flop.getName())
            members.append(flop)
            net = flop.findITerm("Q").getNet()
        ends = net is not None and any(bterm.getName() == f"scan_out[{chain}]" for bterm in net.getBTerms())
        check(ends and members, f"chain {chain}: {len(members)} flops from scan_in to scan_out")
        domains = {clock_root(flop) for flop in members}
        wanted = "axil_clk" if chain == 0 else "clk"
        check(domains == {wanted}, f"chain {chain}: clocked by {', '.join(sorted(domains))}")
        if members:
            check(not may_be_first_stage(members[-1]), f"chain {chain}: ends on {members[-1].getName()}")
        lengths.append(len(members))
    check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flops in chains")
    core_chains = lengths[1:]
    check(max(core_chains) <= (1 + BALANCE) * min(core_chains), f"chains 1 to 7 balanced, {min(core_chains)} to {max(core_chains)}")
    check(lengths[0] <= max(core_chains), f"chain 0 ({lengths[0]}) no longer than the others")
    spares = [flop for flop in flops if flop.getName().startswith("spare_")]
    check(all(flop.getName() in chained for flop in spares), f"{len(spares)} spare flops in chains")


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return ""
        driver = drivers[0].getInst()
        pin = driver.findITerm("CLK" if "lgcp" in driver.getMaster().getName() else "A")
        net = pin.getNet() if pin else None
    return ""


def may_be_first_stage(inst):
    data = inst.findITerm("D").getNet()
    if data and any(iterm.isOutputSignal() and "tie" in iterm.getInst().getMaster().getName() for iterm in data.getITerms()):
        return True
    output = inst.findITerm("Q").getNet()
    loads = [iterm.getMTerm().getName() for iterm in output.getITerms()
             if iterm.isInputSignal() and iterm.getMTerm().getName() != "SCD"] if output else []
    return loads == ["D"]


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else SETTINGS)
    print(f"{len(failures)} failure(s)")
    sys.exit(1 if failures else 0)
