# ==============================================================================
# scan_shift.py        Gate-level shift test of every scan chain
# ==============================================================================

import argparse
import collections
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "scan_shift"
TESTBENCH = ROOT / "scripts" / "scan_shift_tb.sv"
THREADS = 2

CHAINS = 8
MARGIN = 64
SEED = 1
CLOCKS = ["axil_clk"] + ["clk"] * (CHAINS - 1)

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_[12]$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
MACRO = re.compile(r"RM_IHPSG13_\w+$")

# Cells passed on the way back to a clock root: pattern, output, input
PASSING = [
    (BUFFER, "X", "A"),
    (r"sg13g2_inv_\d+$", "Y", "A"),
    (CLOCK_GATE + "$", "GCLK", "CLK"),
]

# Yosys drops the clock gate, whose Liberty function is a statetable
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input  GATE;
  input  SCE;
  input  CLK;
  output GCLK;
  reg    enable;
  always_latch
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# Escaped name, name or bit, number, mark
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d*'[sS]?[bBoOdDhH]\w+|\d+)|(\S)")


class Failure(Exception):
    pass


def run(command, log):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure(f"{command[0]} failed with code {result.returncode}, see {log}")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def export(database, netlist):
    script = BUILD / "export.tcl"
    script.write_text(
        f"read_db {{{database}}}\n"
        "set physical {}\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        "  foreach master [$lib getMasters] {\n"
        "    if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP.*)$} [$master getType]]} {\n"
        "      lappend physical [$master getName]\n"
        "    }\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {{{netlist}}}\n")
    run(["openroad", "-exit", "-no_init", "-threads", str(THREADS), str(script)], BUILD / "export.log")
    if not netlist.is_file():
        raise Failure(f"openroad wrote no {netlist}")


def parse(text):
    stream = TOKEN.finditer(text)

    def take(expected=None):
        match = next(stream, None)
        if match is None:
            raise Failure("netlist ends inside a statement")
        word = next(group for group in match.groups() if group is not None)
        if expected is not None and word != expected:
            raise Failure(f"netlist: '{expected}' expected, '{word}' found at offset {match.start()}")
        return word, match

    instances = []
    aliases = {}
    modules = 0
    for match in stream:
        word = next(group for group in match.groups() if group is not None)
        if word == "module":
            modules += 1
            if modules > 1:
                raise Failure("netlist holds more than one module")
        if word in ("module", "input", "output", "inout", "wire", "supply0", "supply1"):
            while take()[0] != ";":
                pass
        elif word == "endmodule":
            continue
        elif word == "assign":
            target = take()[0]
            take("=")
            aliases[target] = take()[0]
            take(";")
        else:
            name = take()[0]
            take("(")
            pins = {}
            spans = {}
            while True:
                mark = take()[0]
                if mark == ")":
                    break
                if mark == ",":
                    continue
                if mark != ".":
                    raise Failure(f"netlist: positional connection on {name}")
                pin = take()[0]
                take("(")
                net, net_match = take()
                if net == "{":
                    nets = []
                    while net != "}":
                        net = take()[0]
                        if net not in (",", "}"):
                            nets.append(net)
                    pins[pin] = nets
                    take(")")
                elif net == ")":
                    pins[pin] = []
                else:
                    pins[pin] = [net]
                    spans[pin] = (net_match.start(), net_match.end())
                    take(")")
            take(";")
            instances.append({"master": word, "name": name, "pins": pins, "spans": spans})
    if modules != 1:
        raise Failure("netlist holds no module")
    return instances, aliases


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def trace(instances, aliases):
    loads = collections.defaultdict(list)
    drivers = {}
    for instance in instances:
        for pin, nets in instance["pins"].items():
            for net in nets:
                loads[resolve(net, aliases)].append((instance, pin))
        master = instance["master"]
        for pattern, output, source in PASSING:
            if re.match(pattern, master) and instance["pins"].get(output):
                drivers[resolve(instance["pins"][output][0], aliases)] = (instance, source)

    ports = {resolve(f"scan_out[{index}]", aliases): index for index in range(CHAINS)}

    # Scan data pins and scan outputs reached from a net through buffers
    def successors(net):
        found = []
        pending = [resolve(net, aliases)]
        while pending:
            net = pending.pop()
            if net in ports:
                found.append(ports[net])
            for instance, pin in loads[net]:
                if BUFFER.match(instance["master"]) and pin == "A" and instance["pins"].get("X"):
                    pending.append(resolve(instance["pins"]["X"][0], aliases))
                elif SCAN_FLOP.match(instance["master"]) and pin == "SCD":
                    found.append(instance)
        return found

    def root(net, gates):
        net = resolve(net, aliases)
        while net in drivers:
            instance, pin = drivers[net]
            if instance["master"] == CLOCK_GATE:
                gates.add(instance["name"])
            net = resolve(instance["pins"][pin][0], aliases)
        return net

    chains = []
    problems = []
    gates = set()
    chained = set()
    for index in range(CHAINS):
        flops = []
        net = f"scan_in[{index}]"
        while True:
            found = successors(net)
            if len(found) != 1:
                problems.append(f"chain {index}: {net} reaches {len(found)} scan inputs after {len(flops)} flops")
                flops = None
                break
            if found[0] == index:
                break
            if isinstance(found[0], int):
                problems.append(f"chain {index}: {net} reaches scan_out[{found[0]}]")
                flops = None
                break
            if found[0]["name"] in chained:
                problems.append(f"chain {index}: {net} runs into {found[0]['name']}, already chained")
                flops = None
                break
            flops.append(found[0])
            chained.add(found[0]["name"])
            net = found[0]["pins"]["Q"][0]
        chains.append(flops)
        for flop in flops or []:
            clock = root(flop["pins"]["CLK"][0], gates)
            if clock != CLOCKS[index]:
                problems.append(f"chain {index}: {flop['name']} is clocked from {clock}")

    for instance in instances:
        if instance["name"] in gates and root(instance["pins"]["SCE"][0], set()) not in ("scan_en", "test_mode"):
            problems.append(f"clock gate {instance['name']} is not enabled in shift")
    unchained = [i["name"] for i in instances if SCAN_FLOP.match(i["master"]) and i["name"] not in chained]
    if unchained:
        problems.append(f"{len(unchained)} scan flops outside the chains, first {unchained[0]}")
    return chains, problems


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def models(instances):
    cells = BUILD / "cells.v"
    library = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {library}; write_verilog -noattr {cells}"],
        BUILD / "cells.log")

    # SRAM stubs keep the kit's port list and drop the behaviour
    stubs = []
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    for master in sorted({i["master"] for i in instances if MACRO.match(i["master"])}):
        text = (sram / f"{master}.v").read_text()
        match = re.search(rf"^module\s+{master}\b.*?(?=^`ifdef)", text, re.S | re.M)
        if not match:
            raise Failure(f"no port list in the kit model of {master}")
        stubs.append(match.group(0) + "endmodule\n")

    path = BUILD / "models.v"
    path.write_text(CLOCK_GATE_MODEL + "\n" + "\n".join(stubs))
    return [cells, path]


def simulate(netlist, sources, cycles):
    generator = random.Random(SEED)
    stimulus = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    (BUILD / "stimulus.hex").write_text("".join(f"{value:02x}\n" for value in stimulus))

    objects = BUILD / "obj"
    run(["verilator", "--binary", "-j", str(THREADS), "--build-jobs", str(THREADS),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
         f"-GCYCLES={cycles}", "-Mdir", str(objects), "-o", "scan_shift",
         str(TESTBENCH), *map(str, sources), str(netlist)], BUILD / "verilator.log")
    log = BUILD / "simulation.log"
    run([str(objects / "scan_shift"), f"+stimulus={BUILD / 'stimulus.hex'}"], log)

    response = {}
    finished = False
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "shift":
            response[int(fields[1])] = int(fields[2], 16)
        elif fields == ["done", str(cycles)]:
            finished = True
    if not finished or sorted(response) != list(range(cycles)):
        raise Failure(f"simulation output incomplete, see {log}")
    return stimulus, [response[cycle] for cycle in range(cycles)]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Gate-level shift test of every scan chain")
    parser.add_argument("database", type=Path)
    parser.add_argument("--netlist", type=Path, help="simulate this netlist instead of one written from the database")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN", choices=range(CHAINS),
                        help="swap the scan data nets of two neighbouring flops of CHAIN in the simulated copy")
    arguments = parser.parse_args()

    # A folder for each database, since the levels' checks run side by side
    global BUILD
    BUILD = BUILD / "_".join(arguments.database.resolve().parts[-4:-1])
    BUILD.mkdir(parents=True, exist_ok=True)

    netlist = arguments.netlist
    if netlist is None:
        netlist = BUILD / "sre.v"
        netlist.unlink(missing_ok=True)
        export(arguments.database.resolve(), netlist)
    text = netlist.read_text()
    instances, aliases = parse(text)

    chains, problems = trace(instances, aliases)
    for problem in problems:
        print(f"FAIL  {problem}")
    if any(flops is None for flops in chains):
        return 1
    lengths = [len(flops) for flops in chains]
    cycles = max(lengths) + MARGIN

    # The break is made after the trace, so only the simulated copy differs.
    # Each moved net is followed by a space, which ends an escaped name.
    if arguments.broken is not None:
        flops = chains[arguments.broken]
        first, second = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
        spans = [first["spans"]["SCD"], second["spans"]["SCD"]]
        nets = [text[start:end] for start, end in reversed(spans)]
        for (start, end), net in sorted(zip(spans, nets), reverse=True):
            text = text[:start] + net + " " + text[end:]
        netlist = BUILD / "sre_broken.v"
        netlist.write_text(text)
        print(f"break chain {arguments.broken}: scan data of {first['name']} and {second['name']} swapped")

    stimulus, response = simulate(netlist, models(instances), cycles)

    print(f"{'chain':>5}  {'clock':<8}  {'length':>6}  {'compared':>8}  {'mismatches':>10}")
    for index, length in enumerate(lengths):
        mismatches = sum(((response[cycle] ^ stimulus[cycle - length]) >> index) & 1
                         for cycle in range(length, cycles))
        if mismatches:
            problems.append(f"chain {index}")
        print(f"{index:>5}  {CLOCKS[index]:<8}  {length:>6}  {cycles - length:>8}  {mismatches:>10}"
              f"  {'FAIL' if mismatches else 'pass'}")

    print("scan shift " + ("FAILED" if problems else "passed"))
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, IndexError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        sys.exit(1)
