#!/usr/bin/env python3
# ==============================================================================
# reset_x_check.py        Unknown control outputs of sre after reset
# ==============================================================================

import argparse
import difflib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT    = Path(__file__).resolve().parent.parent
BUILD   = ROOT / "build" / "reset_x"
BENCH   = ROOT / "tb" / "reset_x_tb.sv"
TOP     = "reset_x_tb"
TIMEOUT = 120

# Outputs that must be known in every cycle after the settling time
CONTROL = {
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
    "s_axil_rvalid", "irq",
}


def fail(message):
    print(f"RESET_X FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Unknown control outputs of sre after reset")
    parser.add_argument("--mutate", nargs=2, metavar=("FILE", "SED"),
                        help="compile FILE from a copy edited by the sed expression SED")
    parser.add_argument("--design", default="design.json",
                        help="design description whose RTL is checked (design_c0.json for revision C0)")
    arguments = parser.parse_args()
    start = time.monotonic()

    # --------------------------------------------------------------------------
    # Sources
    # --------------------------------------------------------------------------

    design = json.loads((ROOT / arguments.design).read_text())
    rtl = [ROOT / name for name in design["files"]]

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    library = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    sram = sorted((library / "sg13g2_sram" / "verilog").glob("RM_IHPSG13_1P_*.v"))
    names = {path.name for path in sram}
    for macro in design["macros"] + ["RM_IHPSG13_1P_core_behavioral_bm_bist"]:
        if f"{macro}.v" not in names:
            fail(f"no model {macro}.v in {library / 'sg13g2_sram' / 'verilog'}")

    # The cell models use primitives from the kit's primitive file
    cells = [library / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
             library / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    for path in cells:
        if not path.is_file():
            fail(f"missing cell model {path}")

    # --------------------------------------------------------------------------
    # Mutant
    # --------------------------------------------------------------------------

    run_name = "mutant" if arguments.mutate else "base"
    work = BUILD / Path(arguments.design).stem / run_name
    work.mkdir(parents=True, exist_ok=True)

    if arguments.mutate:
        source, expression = arguments.mutate
        original = (ROOT / source).resolve()
        if original not in rtl:
            fail(f"{source} is not an RTL file of {arguments.design}")
        edited = subprocess.run(["sed", "-e", expression, str(original)],
                                capture_output=True, text=True)
        if edited.returncode != 0:
            fail(f"sed failed: {edited.stderr.strip()}")
        text = original.read_text()
        if edited.stdout == text:
            fail(f"the sed expression leaves {source} unchanged")
        copy = work / original.name
        copy.write_text(edited.stdout)
        rtl[rtl.index(original)] = copy
        print(f"mutant {copy}")
        diff = difflib.unified_diff(text.splitlines(), edited.stdout.splitlines(),
                                    source, str(copy), n=1, lineterm="")
        for line in diff:
            print(f"  {line}")

    # --------------------------------------------------------------------------
    # Compile
    # --------------------------------------------------------------------------

    image = work / "reset_x.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", TOP, "-o", str(image),
               str(BENCH), *map(str, rtl), *map(str, sram), *map(str, cells)]
    compile_log = work / "compile.log"
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except FileNotFoundError:
        fail("iverilog not found")
    except subprocess.TimeoutExpired:
        fail(f"compilation ran over {TIMEOUT} s")
    compile_log.write_text(compiled.stdout + compiled.stderr)
    messages = (compiled.stdout + compiled.stderr).splitlines()
    notes = [line for line in messages if ": sorry:" in line]
    problems = [line for line in messages if ": sorry:" not in line and line.strip()]
    print(f"compile iverilog -g2012 -DFUNCTIONAL, {len(rtl)} RTL files, {len(sram)} SRAM models, "
          f"{len(notes)} sorry notes, log {compile_log}")
    if compiled.returncode != 0 or not image.is_file():
        for line in problems[:20]:
            print(f"  {line}")
        fail(f"compilation failed with code {compiled.returncode}")
    for line in problems:
        print(f"  {line}")

    # --------------------------------------------------------------------------
    # Simulate
    # --------------------------------------------------------------------------

    plusargs = []
    simulation_log = work / "simulation.log"
    try:
        simulated = subprocess.run(["vvp", "-n", str(image), *plusargs],
                                   capture_output=True, text=True, timeout=TIMEOUT)
    except FileNotFoundError:
        fail("vvp not found")
    except subprocess.TimeoutExpired:
        fail(f"simulation ran over {TIMEOUT} s")
    simulation_log.write_text(simulated.stdout + simulated.stderr)
    output = simulated.stdout.splitlines()
    print(f"simulate {' '.join(['vvp', '-n', image.name, *plusargs])}, log {simulation_log}")
    if "RESET_X END" not in output:
        for line in (simulated.stdout + simulated.stderr).splitlines()[-10:]:
            print(f"  {line}")
        fail("the simulation did not reach its end marker")

    # --------------------------------------------------------------------------
    # Evaluate
    # --------------------------------------------------------------------------

    release = None
    rows = []
    for line in output:
        found = re.fullmatch(r"RESET_X RELEASE (\d+) SETTLE (\d+) READY (\d+) LAST (\d+)", line)
        if found:
            release, settle, ready, last = map(int, found.groups())
        if line.startswith("RESET_X ROW|"):
            name, width, kind, basis, first, unknown_last, checked, failures = line.split("|")[1:]
            rows.append(dict(name=name, width=int(width), kind=kind, basis=basis,
                             first=int(first), unknown_last=int(unknown_last),
                             checked=int(checked), failures=int(failures)))
    if release is None:
        fail("the simulation reported no reset release")

    top_source = next(path for path in rtl if path.stem == design["top"])
    ports = re.findall(r"^\s*output\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?(\w+)",
                       top_source.read_text(), re.MULTILINE)
    reported = [row["name"] for row in rows]
    errors = []
    for port in ports:
        if port not in reported:
            errors.append(f"output {port} is not observed")
    for name in sorted(CONTROL):
        if not any(row["name"] == name and row["kind"] == "control" for row in rows):
            errors.append(f"output {name} is not checked as control")

    for row in rows:
        if row["failures"] > 0:
            row["result"] = "FAIL"
            errors.append(f"{row['name']} unknown in {row['failures']} of {row['checked']} checked cycles")
        elif row["checked"] == 0 and row["kind"] == "control":
            row["result"] = "FAIL"
            errors.append(f"{row['name']} never checked")
        elif row["checked"] == 0:
            row["result"] = "not exercised"
        else:
            row["result"] = "pass"

    # --------------------------------------------------------------------------
    # Report
    # --------------------------------------------------------------------------

    print(f"resets released after clk cycle {release}, outputs checked in cycles "
          f"{release + settle + 1} to {last}, readies high after cycle {ready}")
    header = ["output", "width", "class", "basis", "first known", "last unknown",
              "checked", "unknown", "result"]
    table = [header]
    for row in rows:
        table.append([row["name"], str(row["width"]), row["kind"], row["basis"],
                      str(row["first"]) if row["first"] >= 0 else "never",
                      str(row["unknown_last"]) if row["unknown_last"] >= 0 else "-",
                      str(row["checked"]), str(row["failures"]), row["result"]])
    columns = [max(len(line[index]) for line in table) for index in range(len(header))]
    for line in table:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(line, columns)).rstrip())

    elapsed = time.monotonic() - start
    if errors:
        for error in errors:
            print(f"  {error}")
        fail(f"{len(errors)} problems, {elapsed:.1f} s")
    print(f"RESET_X PASS: {elapsed:.1f} s")


if __name__ == "__main__":
    main()
