#!/usr/bin/env python3
# ==============================================================================
# reset_sampling.py        Flops sampling an asynchronously asserted reset
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT    = Path(__file__).resolve().parent.parent
BUILD   = ROOT / "build" / "reset_sampling"
TIMEOUT = 600

# Home clock of each reset port
HOME = {"rst_n": "clk", "axil_rst_n": "axil_clk"}

# Test ports held at 0 by the wrapper
TIED     = ("test_mode", "scan_en")
WRAPPER  = "reset_sampling_top"
INSTANCE = "u_sre"

CELL_CORNER = "typ_1p20V_25C"


class TraceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Flop types: clock pin, asynchronous pins, other sampled pins
FLOPS = {
    "$dff":      ("CLK", (),             ()),
    "$dffe":     ("CLK", (),             ("EN",)),
    "$adff":     ("CLK", ("ARST",),      ()),
    "$adffe":    ("CLK", ("ARST",),      ("EN",)),
    "$aldff":    ("CLK", ("ALOAD",),     ()),
    "$aldffe":   ("CLK", ("ALOAD",),     ("EN",)),
    "$dffsr":    ("CLK", ("SET", "CLR"), ()),
    "$dffsre":   ("CLK", ("SET", "CLR"), ("EN",)),
    "$sdff":     ("CLK", (),             ("SRST",)),
    "$sdffe":    ("CLK", (),             ("SRST", "EN")),
    "$sdffce":   ("CLK", (),             ("SRST", "EN")),
    "$dlatch":   ("EN",  (),             ()),
    "$adlatch":  ("EN",  ("ARST",),      ()),
    "$dlatchsr": ("EN",  ("SET", "CLR"), ()),
}

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}
CARRY   = {"$add", "$sub", "$neg"}
WHOLE   = {"$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
           "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
           "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
           "$logic_not", "$logic_and", "$logic_or",
           "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
           "$lut", "$sop", "$alu", "$lcu", "$fa", "$macc"}
SELECT  = {"$mux", "$pmux", "$bwmux", "$tribuf", "$bmux", "$demux", "$slice", "$concat"}

CLOCK_GATE = "sg13g2_slgcp_1"
TIES       = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
MACRO      = "RM_IHPSG13_"


def flag(cell, name):
    return int(cell["parameters"].get(name, "0"), 2) != 0


def number(cell, name):
    return int(cell["parameters"][name], 2)


def extended(bits, index, signed):
    if index < len(bits):
        return [bits[index]]
    if signed and bits:
        return [bits[-1]]
    return []


def fanin(cell, value):
    """Input bits behind each output bit of a combinational cell, unselected inputs left out."""
    kind = cell["type"]
    pins = cell["connections"]
    directions = cell["port_directions"]
    outputs = [pin for pin in pins if directions[pin] == "output"]
    inputs = [pin for pin in pins if directions[pin] == "input"]
    table = {}

    if kind in WHOLE:
        every = [bit for pin in inputs for bit in pins[pin]]
        for pin in outputs:
            for bit in pins[pin]:
                table[bit] = every
        return table

    y = pins["Y"]
    if kind in BITWISE:
        for index, bit in enumerate(y):
            table[bit] = (extended(pins["A"], index, flag(cell, "A_SIGNED")) +
                          extended(pins.get("B", []), index, flag(cell, "B_SIGNED")))
    elif kind in CARRY:
        for index, bit in enumerate(y):
            table[bit] = []
            for pin in ("A", "B"):
                bits = pins.get(pin, [])
                table[bit] += bits[:index + 1] if index < len(bits) else list(bits)
    elif kind == "$mux":
        select = value(pins["S"][0])
        for index, bit in enumerate(y):
            if select is None:
                table[bit] = [pins["A"][index], pins["B"][index], *pins["S"]]
            else:
                table[bit] = [pins["B" if select == "1" else "A"][index]]
    elif kind == "$pmux":
        width = len(y)
        selects = [value(bit) for bit in pins["S"]]
        for index, bit in enumerate(y):
            table[bit] = [] if "1" in selects else [pins["A"][index]]
            for case, select in enumerate(selects):
                if select != "0":
                    table[bit].append(pins["B"][case * width + index])
                if select is None:
                    table[bit].append(pins["S"][case])
    elif kind == "$bwmux":
        for index, bit in enumerate(y):
            select = value(pins["S"][index])
            if select is None:
                table[bit] = [pins["A"][index], pins["B"][index], pins["S"][index]]
            else:
                table[bit] = [pins["B" if select == "1" else "A"][index]]
    elif kind == "$tribuf":
        for index, bit in enumerate(y):
            table[bit] = [pins["A"][index], *pins["EN"]]
    elif kind == "$bmux":
        width = len(y)
        for index, bit in enumerate(y):
            table[bit] = [*pins["A"][index::width], *pins["S"]]
    elif kind == "$demux":
        width = len(pins["A"])
        for index, bit in enumerate(y):
            table[bit] = [pins["A"][index % width], *pins["S"]]
    elif kind == "$slice":
        offset = number(cell, "OFFSET")
        for index, bit in enumerate(y):
            table[bit] = [pins["A"][offset + index]]
    elif kind == "$concat":
        joined = list(pins["A"]) + list(pins["B"])
        for index, bit in enumerate(y):
            table[bit] = [joined[index]]
    return table


def evaluate(cell, value):
    """Output bits of a combinational cell that its constant inputs decide."""
    kind = cell["type"]
    pins = cell["connections"]
    y = pins.get("Y", [])
    known = {}

    def operand(pin, index):
        bits = extended(pins.get(pin, []), index, flag(cell, f"{pin}_SIGNED"))
        return value(bits[0]) if bits else "0"

    def reduce(bits, rule):
        values = [value(bit) for bit in bits]
        if rule == "and":
            return "0" if "0" in values else ("1" if None not in values else None)
        return "1" if "1" in values else ("0" if None not in values else None)

    if kind in ("$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"):
        for index, bit in enumerate(y):
            a = operand("A", index)
            b = operand("B", index) if "B" in pins else None
            if kind == "$not":
                known[bit] = None if a is None else "10"[int(a)]
            elif kind in ("$pos", "$buf"):
                known[bit] = a
            elif kind == "$and":
                known[bit] = "0" if "0" in (a, b) else ("1" if a == b == "1" else None)
            elif kind == "$or":
                known[bit] = "1" if "1" in (a, b) else ("0" if a == b == "0" else None)
            elif a is not None and b is not None:
                different = a != b
                known[bit] = "1" if different == (kind == "$xor") else "0"
    elif kind == "$mux":
        select = value(pins["S"][0])
        for index, bit in enumerate(y):
            a = value(pins["A"][index])
            b = value(pins["B"][index])
            known[bit] = {"0": a, "1": b}.get(select, a if a == b else None)
    elif kind in ("$reduce_and", "$reduce_or", "$reduce_bool", "$logic_not"):
        result = reduce(pins["A"], "and" if kind == "$reduce_and" else "or")
        if kind == "$logic_not" and result is not None:
            result = "10"[int(result)]
        known[y[0]] = result
        known.update({bit: "0" for bit in y[1:]})
    elif kind in ("$logic_and", "$logic_or"):
        a = reduce(pins["A"], "or")
        b = reduce(pins["B"], "or")
        if kind == "$logic_and":
            known[y[0]] = "0" if "0" in (a, b) else ("1" if a == b == "1" else None)
        else:
            known[y[0]] = "1" if "1" in (a, b) else ("0" if a == b == "0" else None)
        known.update({bit: "0" for bit in y[1:]})
    return {bit: result for bit, result in known.items() if result is not None and isinstance(bit, int)}


# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

def revision_name(path):
    stem = Path(path).stem
    if stem == "design":
        return "B0"
    found = re.fullmatch(r"design_(\w+)", stem)
    return found.group(1).upper() if found else stem


def top_ports(source, top):
    text = source.read_text()
    start = re.search(rf"^\s*module\s+{top}\b", text, re.MULTILINE)
    if not start:
        raise TraceError(f"no module {top} in {source}")
    header = text[start.end():text.index(");", start.end())]
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(signed\s*)?(\[[^\]]*\])?\s*(\w+)\s*,?\s*$",
                       header, re.MULTILINE)
    declared = [line for line in header.splitlines() if re.match(r"\s*(input|output|inout)\b", line)]
    if not ports or len(ports) != len(declared):
        raise TraceError(f"{len(declared)} port lines in the header of {top}, {len(ports)} parsed")
    return [(direction, (signed + (width or "")).strip(), name) for direction, signed, width, name in ports]


def elaborate(design_path, design, work):
    files = [ROOT / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise TraceError(f"{plural(len(missing), 'RTL file')} missing, first {missing[0]} "
                         f"(B1's sources come from make b1_rtl)")
    top = design["top"]
    sources = [path for path in files if path.stem == top]
    if len(sources) != 1:
        raise TraceError(f"no single source file named {top}.sv")

    # Wrapper
    ports = top_ports(sources[0], top)
    names = [name for _, _, name in ports]
    for name in TIED:
        if name not in names:
            raise TraceError(f"{top} has no port {name} to hold at 0")
    lines = [f"module {WRAPPER} ("]
    kept = [f"  {direction} logic {width + ' ' if width else ''}{name}"
            for direction, width, name in ports if name not in TIED]
    lines.append(",\n".join(kept))
    lines.append(");")
    lines.append("")
    ties = ", ".join(f".{name}(1'b0)" for name in TIED)
    lines.append(f"  {top} {INSTANCE} ({ties}, .*);")
    lines.append("")
    lines.append("endmodule")
    wrapper = work / f"{WRAPPER}.sv"
    wrapper.write_text("// Generated by scripts/reset_sampling.py\n" + "\n".join(lines) + "\n")

    # Kit views, read for the pin directions of the black boxes
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise TraceError("PDK_ROOT is not set")
    library = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    views = [library / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{CELL_CORNER}.lib"]
    views += [library / "sg13g2_sram" / "lib" / f"{macro}_{CELL_CORNER}.lib" for macro in design["macros"]]
    for path in views:
        if not path.is_file():
            raise TraceError(f"missing kit view {path}")

    netlist = work / "netlist.json"
    netlist.unlink(missing_ok=True)
    includes = " ".join(f"-I {ROOT / folder}" for folder in design.get("inc", []))
    script = [f"read_liberty -lib {path}" for path in views]
    script += [
        f"read_slang --top {WRAPPER} --ignore-assertions {includes} "
        + " ".join(str(path) for path in files + [wrapper]),
        f"hierarchy -check -top {WRAPPER}",
        "proc",
        "flatten",
        "memory_collect",
        "memory_map",
        "opt_expr -keepdc",
        "opt_clean",
        f"write_json {netlist}",
    ]
    commands = work / "elaborate.ys"
    commands.write_text("\n".join(script) + "\n")

    log = work / "yosys.log"
    try:
        run = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(commands)],
                             capture_output=True, text=True, timeout=TIMEOUT)
    except FileNotFoundError:
        raise TraceError("yosys not found")
    except subprocess.TimeoutExpired:
        raise TraceError(f"yosys ran over {TIMEOUT} s")
    if run.returncode != 0 or not netlist.is_file():
        text = log.read_text() if log.is_file() else run.stdout + run.stderr
        reasons = [line.strip() for line in text.splitlines() if "error" in line.lower()]
        raise TraceError(f"yosys failed with code {run.returncode}, log {log}: " + " | ".join(reasons[:5]))
    warnings = [line for line in log.read_text().splitlines() if line.startswith("Warning:")]
    print(f"  elaborated {len(files)} RTL files with {', '.join(TIED)} at 0, "
          f"{len(warnings)} warnings, log {log.relative_to(ROOT) if log.is_relative_to(ROOT) else log}")
    for line in warnings:
        print(f"    {line}")
    return json.loads(netlist.read_text())


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, netlist, design):
        if WRAPPER not in netlist.get("modules", {}):
            raise TraceError(f"no module {WRAPPER} in the netlist")
        module = netlist["modules"][WRAPPER]
        self.cells = module["cells"]
        self.clocks = [clock["port"] for clock in design["clocks"]]
        self.resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
        for port in self.resets:
            if port not in HOME:
                raise TraceError(f"reset port {port} has no home clock")
            if HOME[port] not in self.clocks:
                raise TraceError(f"home clock {HOME[port]} of {port} is not a clock of the design")

        # Ports
        self.port_bit = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.port_bit[bit] = name
        for port in self.clocks + self.resets:
            if port not in module["ports"]:
                raise TraceError(f"no port {port}")

        # Names
        self.netnames = {}
        self.bit_names = {}
        for name, net in module["netnames"].items():
            self.netnames[name] = net
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.bit_names.setdefault(bit, []).append(name)

        # Drivers
        self.driver = {}
        self.flops = {}
        self.gates = {}
        self.tables = {}
        self.roles = {}
        self.constant = {}
        unknown = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if "port_directions" not in cell:
                raise TraceError(f"cell {name} of type {kind} has no pin directions")
            if kind in FLOPS:
                role = "flop"
                self.flops[name] = cell
                width = number(cell, "WIDTH")
                if kind in ("$aldff", "$aldffe"):
                    loaded = [bit for bit in cell["connections"]["AD"] if isinstance(bit, int)]
                    if loaded:
                        raise TraceError(f"{name} loads a variable value asynchronously")
                if len(cell["connections"]["Q"]) != width:
                    raise TraceError(f"{name} has {len(cell['connections']['Q'])} Q bits for width {width}")
            elif kind in BITWISE | CARRY | WHOLE | SELECT:
                role = "logic"
            elif kind == CLOCK_GATE:
                role = "gate"
                self.gates[name] = cell
            elif kind in TIES:
                role = "tie"
                for bit in cell["connections"][TIES[kind]]:
                    self.constant[bit] = "0" if kind == "sg13g2_tielo" else "1"
            elif kind.startswith(MACRO):
                role = "macro"
            else:
                unknown.setdefault(kind, name)
                continue
            self.roles[name] = role
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if bit in self.driver or bit in self.port_bit:
                        raise TraceError(f"net {self.net_name(bit)} has more than one driver")
                    self.driver[bit] = (role, name, pin, index)
        if unknown:
            listed = ", ".join(f"{kind} ({name})" for kind, name in sorted(unknown.items()))
            raise TraceError(f"unknown cell types: {listed}")
        self.fold()

    def net_name(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        names = self.bit_names.get(bit)
        if not names:
            return f"net {bit}"
        name = min(names, key=lambda text: (text.count("."), len(text)))
        net = self.netnames[name]
        display = display_name(name)
        if len(net["bits"]) == 1:
            return display
        return f"{display}[{bit_index(net, net['bits'].index(bit))}]"

    def value(self, bit):
        if isinstance(bit, str):
            return bit if bit in "01" else None
        return self.constant.get(bit)

    def fold(self):
        """Constant nets from the tied ports and tie cells, carried through simple logic."""
        readers = {}
        for name, cell in self.cells.items():
            if self.roles[name] != "logic":
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            readers.setdefault(bit, set()).add(name)
        pending = [name for name in self.cells if self.roles[name] == "logic"]
        while pending:
            name = pending.pop()
            for bit, result in evaluate(self.cells[name], self.value).items():
                if self.constant.get(bit) is None:
                    self.constant[bit] = result
                    pending.extend(readers.get(bit, ()))

    def logic_fanin(self, name, bit):
        if name not in self.tables:
            self.tables[name] = fanin(self.cells[name], self.value)
        return self.tables[name][bit]


def display_name(name):
    if name.startswith(INSTANCE + "."):
        return name[len(INSTANCE) + 1:]
    return name


def bit_index(net, position):
    offset = net.get("offset", 0)
    if net.get("upto"):
        return offset + len(net["bits"]) - 1 - position
    return offset + position


def register_name(netlist, name, cell):
    """Register of a flop cell and the index of each of its bits."""
    found = re.fullmatch(r"\$driver\$(.+)", name) or re.fullmatch(r"\$memory\\(.+)\$\d+", name)
    q = cell["connections"]["Q"]
    if found and found.group(1) not in netlist.netnames:
        return display_name(found.group(1)), list(range(len(q))), len(q)
    register = found.group(1) if found else None
    if register is None:
        candidates = [text for bit in q for text in netlist.bit_names.get(bit, [])]
        register = min(candidates, key=lambda text: (text.count("."), len(text))) if candidates else None
    if register is None:
        return name, list(range(len(q))), len(q)
    net = netlist.netnames[register]
    indices = []
    for position, bit in enumerate(q):
        if bit in net["bits"]:
            indices.append(bit_index(net, net["bits"].index(bit)))
        else:
            indices.append(position)
    return display_name(register), indices, len(net["bits"])


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

def trace(netlist, start, leaf, memo):
    """Walk the combinational cone of a net, merging what leaf returns at its sources."""
    if start in memo:
        return memo[start]
    stack = [(start, False)]
    active = set()
    while stack:
        bit, expanded = stack.pop()
        if bit in memo:
            continue
        if netlist.value(bit) is not None:
            memo[bit] = {}
            continue
        driver = netlist.driver.get(bit) if isinstance(bit, int) else None
        if driver is None or driver[0] != "logic":
            memo[bit] = leaf(bit, driver)
            continue
        inputs = netlist.logic_fanin(driver[1], bit)
        if expanded:
            merged = {}
            for source in inputs:
                for key, value in memo[source].items():
                    merged.setdefault(key, value)
            memo[bit] = merged
            active.discard(bit)
            continue
        if bit in active:
            raise TraceError(f"combinational loop through {netlist.net_name(bit)}")
        active.add(bit)
        stack.append((bit, True))
        for source in inputs:
            if source not in memo:
                if source in active:
                    raise TraceError(f"combinational loop through {netlist.net_name(source)}")
                stack.append((source, False))
    return memo[start]


def clock_domain(netlist, bit, owner):
    """Clock port behind a clock pin, and the clock gates on the way."""
    gates = []
    while True:
        if not isinstance(bit, int) or netlist.value(bit) is not None:
            raise TraceError(f"clock of {owner} is a constant at {netlist.net_name(bit)}")
        if bit in netlist.port_bit:
            port = netlist.port_bit[bit]
            if port not in netlist.clocks:
                raise TraceError(f"clock of {owner} comes from port {port}, not a clock")
            return port, gates
        driver = netlist.driver.get(bit)
        if driver is None:
            raise TraceError(f"clock of {owner} is undriven at {netlist.net_name(bit)}")
        role, name, pin, _ = driver
        cell = netlist.cells[name]
        if role == "gate" and pin == "GCLK":
            gates.append(name)
            bit = cell["connections"]["CLK"][0]
        elif role == "logic" and cell["type"] in ("$pos", "$buf", "$mux") and \
                len(netlist.logic_fanin(name, bit)) == 1:
            bit = netlist.logic_fanin(name, bit)[0]
        else:
            raise TraceError(f"clock of {owner} passes through {cell['type']} {name}")


def analyse(netlist):
    resets = netlist.resets

    # Flop bits
    nodes = []
    for name, cell in netlist.flops.items():
        clock_pin, async_pins, control_pins = FLOPS[cell["type"]]
        width = number(cell, "WIDTH")
        pins = cell["connections"]
        domain, gates = clock_domain(netlist, pins[clock_pin][0], name)
        register, indices, register_width = register_name(netlist, name, cell)
        gate_bits = [(bit, f"enable of clock gate {display_name(gate)}")
                     for gate in gates for pin in ("GATE", "SCE")
                     for bit in netlist.cells[gate]["connections"][pin]]
        for index in range(width):
            def pick(pin):
                bits = pins[pin]
                return [bits[index]] if len(bits) == width else list(bits)
            asynchronous = [bit for pin in async_pins for bit in pick(pin) if netlist.value(bit) is None]
            sampled = [(bit, None) for bit in pick("D")]
            sampled += [(bit, None) for pin in control_pins for bit in pick(pin)]
            nodes.append(dict(cell=name, index=index, q=pins["Q"][index], domain=domain,
                              register=register, bit=indices[index], width=register_width,
                              asynchronous=asynchronous, sampled=sampled + gate_bits))
    by_q = {node["q"]: node for node in nodes}

    # Clearing ports, through reset synchronizers to a fixed point
    def async_leaf(bit, driver):
        if isinstance(bit, int) and bit in netlist.port_bit:
            port = netlist.port_bit[bit]
            return {("port", port): True} if port in resets else {}
        if driver is None:
            if isinstance(bit, int):
                raise TraceError(f"undriven net {netlist.net_name(bit)} in a clear cone")
            return {}
        if driver[0] == "flop":
            return {("flop", bit): True}
        if driver[0] == "gate":
            raise TraceError(f"gated clock {netlist.net_name(bit)} in a clear cone")
        return {}

    memo = {}
    for node in nodes:
        sources = {}
        for bit in node["asynchronous"]:
            sources.update(trace(netlist, bit, async_leaf, memo))
        node["direct"] = {key[1] for key in sources if key[0] == "port"}
        node["via"] = [by_q[key[1]] for key in sources if key[0] == "flop"]
        node["cleared"] = set(node["direct"])
    changed = True
    while changed:
        changed = False
        for node in nodes:
            cleared = set(node["direct"])
            for other in node["via"]:
                cleared |= other["cleared"]
            if cleared != node["cleared"]:
                node["cleared"] = cleared
                changed = True

    # Nets asserted asynchronously, met in each data cone
    def data_leaf(bit, driver):
        if not isinstance(bit, int):
            return {}
        if bit in netlist.port_bit:
            port = netlist.port_bit[bit]
            return {("level", port): bit} if port in resets else {}
        if driver is None:
            raise TraceError(f"undriven net {netlist.net_name(bit)} in a data cone")
        if driver[0] == "flop":
            return {port: bit for port in by_q[bit]["cleared"]}
        if driver[0] == "gate":
            raise TraceError(f"gated clock {netlist.net_name(bit)} in a data cone")
        return {}

    # Inputs of the memories, sampled at their clock
    macro_inputs = {}
    for name, cell in netlist.cells.items():
        if netlist.roles.get(name) != "macro":
            continue
        directions = cell["port_directions"]
        clocks = [pin for pin in cell["connections"] if directions[pin] == "input" and pin.upper().endswith("CLK")]
        if not clocks:
            raise TraceError(f"memory {name} has no clock pin")

        # Each pin belongs to the clock pin with the longest shared prefix
        # (A_CLK, A_BIST_CLK, B_CLK)
        for pin, bits in cell["connections"].items():
            if directions[pin] != "input" or pin in clocks:
                continue
            owners = [clock for clock in clocks if pin.startswith(clock[:-3])] if len(clocks) > 1 else clocks
            if not owners:
                raise TraceError(f"memory {name}: no clock pin for pin {pin}")
            owners.sort(key=len, reverse=True)
            if len(owners) > 1 and len(owners[0]) == len(owners[1]):
                raise TraceError(f"memory {name}: no single clock pin for pin {pin}")

            # A tied clock (the BIST port) samples nothing
            if netlist.value(cell["connections"][owners[0]][0]) is not None:
                continue
            domain, _ = clock_domain(netlist, cell["connections"][owners[0]][0], name)
            macro_inputs.setdefault(domain, []).extend(bits)

    # Flops read by the other domain through logic alone
    for domain in netlist.clocks:
        def crossing_leaf(bit, driver, domain=domain):
            if driver is not None and driver[0] == "flop" and by_q[bit]["domain"] != domain:
                return {bit: True}
            return {}

        memo = {}
        for node in nodes:
            if node["domain"] != domain:
                continue
            for bit, _ in node["sampled"]:
                for source in trace(netlist, bit, crossing_leaf, memo):
                    by_q[source].setdefault("read_by", set()).add(domain)
        for bit in macro_inputs.get(domain, []):
            for source in trace(netlist, bit, crossing_leaf, memo):
                by_q[source].setdefault("read_by", set()).add(domain)

    memo = {}
    listed = []
    for node in nodes:
        found = {}
        for bit, route in node["sampled"]:
            for port, source in trace(netlist, bit, data_leaf, memo).items():
                found.setdefault(port, (source, route))
        node["levels"] = {key[1] for key in found if isinstance(key, tuple)}
        for port in resets:
            if port not in found or port in node["cleared"]:
                continue

            # A flop of the reset's own domain without a clear is listed only
            # where the other domain reads it, since a clear that reaches its
            # input between edges can then split an event from its payload
            if node["domain"] == HOME[port] and not node["asynchronous"] and not node.get("read_by"):
                continue
            listed.append((port, node, found[port]))
    return nodes, listed


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def ranges(indices):
    indices = sorted(set(indices), reverse=True)
    parts = []
    start = end = indices[0]
    for value in indices[1:] + [None]:
        if value is not None and value == end - 1:
            end = value
            continue
        parts.append(f"{start}:{end}" if start != end else f"{start}")
        if value is not None:
            start = end = value
    return ",".join(parts)


def group(nodes, listed, resets):
    by_q = {node["q"]: node for node in nodes}
    groups = {}
    for port, node, (source, route) in listed:
        key = (port, node["register"], node["domain"], tuple(sorted(node["cleared"])),
               tuple(sorted(node.get("read_by", ()))))
        entry = groups.setdefault(key, dict(bits=[], width=node["width"], source=source, route=route))
        entry["bits"].append(node["bit"])
    rows = []
    for (port, register, domain, cleared, readers), entry in groups.items():
        flop = register if entry["width"] == 1 else f"{register}[{ranges(entry['bits'])}]"
        source = by_q[entry["source"]]
        sampled = source["register"] if source["width"] == 1 else f"{source['register']}[{source['bit']}]"
        if entry["route"]:
            sampled += f" (through the {entry['route']})"
        rows.append(dict(port=port, flop=flop, bits=len(entry["bits"]), domain=domain,
                         cleared=", ".join(cleared) or "none", sampled=sampled,
                         readers=", ".join(other for other in readers if other != domain) or "none"))
    rows.sort(key=lambda row: (resets.index(row["port"]),
                               [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", row["flop"])]))
    return rows


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def table(header, rows):
    columns = [max(len(line[index]) for line in [header] + rows) for index in range(len(header))]
    return ["  " + "  ".join(cell.ljust(width) for cell, width in zip(line, columns)).rstrip()
            for line in [header] + rows]


def check(design_path, output):
    revision = revision_name(design_path)
    design = json.loads(design_path.read_text())
    work = output / Path(design_path).stem
    work.mkdir(parents=True, exist_ok=True)

    print(f"revision {revision} ({design_path.name})")
    netlist = Netlist(elaborate(design_path, design, work), design)
    nodes, listed = analyse(netlist)

    lines = []
    domains = {}
    for node in nodes:
        domains[node["domain"]] = domains.get(node["domain"], 0) + 1
    lines.append("  flop bits " + ", ".join(f"{domains[clock]} on {clock}" for clock in netlist.clocks
                                           if clock in domains)
                 + f", {len(netlist.gates)} clock gates")
    for port in netlist.resets:
        cleared = sum(1 for node in nodes if port in node["cleared"])
        levels = sum(1 for node in nodes if port in node["levels"])
        lines.append(f"  {port}: {cleared} flop bits cleared, {levels} sampling the port itself (not listed)")

    rows = group(nodes, listed, netlist.resets)
    if rows:
        header = ["reset", "flop", "bits", "domain", "cleared by", "read by", "sampled net"]
        lines += table(header, [[row["port"], row["flop"], str(row["bits"]), row["domain"],
                                 row["cleared"], row["readers"], row["sampled"]] for row in rows])
    counts = {}
    for port in netlist.resets:
        chosen = [row for row in rows if row["port"] == port]
        counts[port] = (len(chosen), sum(row["bits"] for row in chosen))
        lines.append(f"  {port}: {plural(counts[port][0], 'register')}, {plural(counts[port][1], 'bit')} listed")
    for line in lines:
        print(line)
    (work / "listing.txt").write_text(f"revision {revision} ({design_path})\n" + "\n".join(lines) + "\n")
    return revision, counts


def main():
    parser = argparse.ArgumentParser(description="Flops that sample an asynchronously asserted reset")
    parser.add_argument("--design", nargs="+", default=["design.json"],
                        help="design descriptions to check (design_b1.json needs make b1_rtl first)")
    parser.add_argument("--output", default=str(BUILD), help="folder of the runs")
    arguments = parser.parse_args()
    start = time.monotonic()
    output = Path(arguments.output).absolute()

    results = []
    errors = []
    for name in arguments.design:
        path = (ROOT / name).resolve()
        try:
            if not path.is_file():
                raise TraceError(f"no design description {path}")
            results.append(check(path, output))
        except TraceError as error:
            print(f"  error: {error}")
            errors.append(f"{revision_name(path)}: {error}")
        except (KeyError, IndexError, ValueError) as error:
            print(f"  error: netlist or design description not understood ({error!r})")
            errors.append(f"{revision_name(path)}: not understood ({error!r})")

    # Summary
    if results:
        ports = []
        for _, counts in results:
            ports += [port for port in counts if port not in ports]
        header = ["revision"] + ports + ["total"]
        rows = []
        for revision, counts in results:
            registers = [counts.get(port, (0, 0)) for port in ports]
            rows.append([revision] + [f"{r} ({plural(b, 'bit')})" for r, b in registers]
                        + [str(sum(r for r, _ in registers))])
        print("registers listed")
        for line in table(header, rows):
            print(line)

    elapsed = time.monotonic() - start
    total = sum(r for _, counts in results for r, _ in counts.values())
    if errors:
        print(f"RESET_SAMPLING FAIL: {plural(len(errors), 'design')} not traced, {elapsed:.1f} s")
        for error in errors:
            print(f"  {error}")
        sys.exit(2)
    if total:
        print(f"RESET_SAMPLING FAIL: {plural(total, 'register')} listed, {elapsed:.1f} s")
        sys.exit(1)
    print(f"RESET_SAMPLING PASS: {elapsed:.1f} s")


if __name__ == "__main__":
    main()
