#!/usr/bin/env python3
# ==============================================================================
# bench_run.py        One testbench run outside the sign-off run list
# ==============================================================================

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT    = Path(__file__).resolve().parent.parent
BUILD   = ROOT / "build" / "bench_run"
TIMEOUT = 3600


def fail(message):
    print(f"BENCH_RUN FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd):
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT, cwd=cwd)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran over {TIMEOUT} s")
    log.write_text(done.stdout + done.stderr)
    return done


def main():
    parser = argparse.ArgumentParser(description="One testbench run outside the sign-off run list")
    parser.add_argument("--design", default="design.json", help="design description of the level")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("plusargs", nargs="+", help="plusargs of the run, for example +test=held")
    arguments = parser.parse_args()
    start = time.monotonic()

    # Sources
    design = json.loads((ROOT / arguments.design).read_text())
    rtl = [ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    missing = [str(path) for path in rtl + bench if not path.is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    sram_folder = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    sram = [sram_folder / f"{macro}.v" for macro in design["macros"]]
    sram.append(sram_folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    missing = [str(path) for path in sram if not path.is_file()]
    if missing:
        fail(f"missing SRAM models: {' '.join(missing)}")
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")

    # Build
    work = BUILD / Path(arguments.design).stem
    work.mkdir(parents=True, exist_ok=True)
    # Split and lightly optimized C++, which builds in minutes on this design
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", design["bench"]["top"],
               "--output-groups", str(arguments.jobs), "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--Mdir", str(work / "obj"), "-o", "bench", "-j", str(arguments.jobs),
               str(ROOT / "tb" / "kit_cells.sv"), *map(str, sram), *map(str, rtl), *map(str, bench)]
    built = run(command, work / "build.log", ROOT)
    binary = work / "obj" / "bench"
    if built.returncode != 0 or not binary.is_file():
        print("\n".join((built.stdout + built.stderr).splitlines()[-20:]))
        fail(f"the bench did not build, log {work / 'build.log'}")
    print(f"built {design['bench']['top']} for {arguments.design} in {time.monotonic() - start:.0f} s")

    # Run
    plusargs = [*arguments.plusargs, f"+period_ns={period}"]
    name = "_".join(argument.lstrip("+").replace("=", "-") for argument in arguments.plusargs)
    log = work / f"run_{name}.log"
    done = run([str(binary), *plusargs], log, ROOT)
    lines = (done.stdout + done.stderr).splitlines()
    for line in lines[-25:]:
        print(f"  {line}")
    print(f"ran {' '.join(plusargs)}, log {log}")
    # Verilator prints its own lines after the bench's verdict
    if done.returncode != 0 or not any(line.strip() == "BENCH PASS" for line in lines) \
            or any("BENCH FAIL" in line for line in lines):
        fail(f"{' '.join(arguments.plusargs)} gave no BENCH PASS, or a BENCH FAIL")
    print(f"BENCH_RUN PASS: {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    main()
