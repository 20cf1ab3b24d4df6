#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation of a placed or routed database
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = KIT / "sg13g2_sram/lib"
OWN_MODELS = [ROOT / "tb/sg13g2_slgcp_1.sv"]
BENCH = ROOT / "tb/scan_shift_tb.sv"
CHAINS = 8

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^module\s+([\w$]+)", re.MULTILINE)
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
VERDICT = re.compile(r"^SCAN (PASS|FAIL \d+)$")

failures = []
log_lines = []


def say(text):
    print(text, flush=True)
    log_lines.append(text)


def fail(text):
    failures.append(text)
    say("SCAN FAIL " + text)


def run(command, log, timeout):
    """Run a tool with its output in a log; None when it cannot run."""
    if shutil.which(command[0]) is None:
        fail(f"{command[0]} is not installed")
        return None
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not finish within {timeout} s (log in {log})")
            return None


def tail(log, count=15):
    lines = Path(log).read_text(errors="replace").splitlines()
    for line in lines[-count:]:
        say("    " + line)


def default_database(level):
    final = RESULTS / level / "base/6_final.odb"
    return final if final.exists() else RESULTS / level / "base/3_place.odb"


def finish(out, started):
    say(f"run time {time.time() - started:.0f} s")
    say("SCAN PASS" if not failures else f"SCAN FAIL {len(failures)}")
    (out / "scan_shift.rpt").write_text("\n".join(log_lines) + "\n")
    sys.exit(0 if not failures else 1)


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain")
    parser.add_argument("database", nargs="?", type=Path, default=None,
                        help="placed or routed .odb (default: the level's 6_final.odb, else 3_place.odb)")
    parser.add_argument("--level", default="goshenite", help="level whose database is taken by default")
    parser.add_argument("--out", type=Path, default=ROOT / "build/scan")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    started = time.time()
    out = args.out.absolute()
    out.mkdir(parents=True, exist_ok=True)
    database = (args.database or default_database(args.level)).absolute()

    # ========================================================================
    # Netlist from a copy of the database
    # ========================================================================

    if not database.is_file():
        fail(f"no database at {database}")
        finish(out, started)
    copy = out / "design.odb"
    if not copy.exists() or not copy.samefile(database):
        shutil.copyfile(database, copy)
    say(f"database {database}")

    netlist = out / "design.v"
    netlist.unlink(missing_ok=True)
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {copy}\nwrite_verilog {netlist}\n")
    status = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                 out / "write_netlist.log", args.timeout)
    if status != 0 or not netlist.is_file():
        fail(f"openroad wrote no netlist (log in {out / 'write_netlist.log'})")
        finish(out, started)

    # ========================================================================
    # Cell models
    # ========================================================================

    text = netlist.read_text()
    masters = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1

    # Clock gates have no function in Liberty and are left to the own model.
    cells = out / "cells.v"
    macros = sorted(name for name in masters if name.startswith("RM_IHPSG13_"))
    commands = f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}; design -reset; "
    macro_files = [SRAM_LIBERTY / f"{name}_typ_1p20V_25C.lib" for name in macros]
    for path in macro_files:
        if not path.is_file():
            fail(f"no Liberty for macro {path.name}")
    macro_models = out / "macros.v"
    commands += "".join(f"read_liberty -lib {path}; " for path in macro_files)
    commands += f"write_verilog -blackboxes -noattr {macro_models}"
    status = run(["yosys", "-q", "-p", commands], out / "models.log", args.timeout)
    if status != 0:
        fail(f"yosys wrote no cell models (log in {out / 'models.log'})")
        finish(out, started)

    modeled = set()
    for path in [cells, macro_models] + OWN_MODELS:
        modeled.update(MODULE.findall(path.read_text()))
    missing = sorted(name for name in masters if name not in modeled)
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing)}")

    # ========================================================================
    # Chains and flops in the netlist
    # ========================================================================

    # The bench instantiates the netlist's own top level, which is named
    # after the level.
    tops = MODULE.findall(text)
    if len(tops) != 1:
        fail(f"the netlist holds {len(tops)} modules, where one top level is wanted")
        finish(out, started)

    widths = {}
    for port in ("scan_in", "scan_out"):
        match = re.search(rf"^\s*(?:input|output)\s+(?:\[(\d+):0\]\s+)?{port};", text, re.MULTILINE)
        widths[port] = int(match.group(1)) + 1 if match and match.group(1) else (1 if match else 0)
    chains = min(widths.values())
    if widths["scan_in"] != widths["scan_out"]:
        fail(f"{widths['scan_in']} scan inputs against {widths['scan_out']} scan outputs")
    if chains < CHAINS:
        fail(f"{chains} chains, {CHAINS} planned")
        finish(out, started)

    flops = sum(count for name, count in masters.items() if SCAN_FLOP.match(name))
    plain = sum(count for name, count in masters.items() if PLAIN_FLOP.match(name))
    if plain:
        fail(f"{plain} flops without a scan input")
    say(f"netlist {sum(masters.values())} instances, {flops} scan flops, {chains} chains")

    # ========================================================================
    # Simulation
    # ========================================================================

    build = out / "obj"
    shutil.rmtree(build, ignore_errors=True)
    step = time.time()
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", f"-GCHAINS={chains}", f"-DDESIGN_TOP={tops[0]}",
               "--Mdir", str(build), "--build-jobs", "4", "-o", "scan_shift",
               str(cells), str(macro_models)] + [str(path) for path in OWN_MODELS] + [str(netlist), str(BENCH)]
    status = run(command, out / "build.log", args.timeout)
    if status != 0 or not (build / "scan_shift").is_file():
        if status is not None:
            tail(out / "build.log")
        fail(f"verilator could not build the simulation (log in {out / 'build.log'})")
        finish(out, started)
    say(f"build {time.time() - step:.0f} s")

    step = time.time()
    status = run([str(build / "scan_shift"), f"+flops={flops}",
                  "+verilator+rand+reset+2", "+verilator+seed+1"],
                 out / "run.log", args.timeout)
    say(f"simulation {time.time() - step:.0f} s")
    if status is None:
        finish(out, started)

    # The bench ends on its own verdict, which the final line repeats.
    # Verilator's closing lines begin with a dash.
    lines = [line for line in (out / "run.log").read_text(errors="replace").splitlines()
             if not line.startswith("- ")]
    verdict = VERDICT.match(lines[-1] if lines else "") if status == 0 else None
    for line in lines[:-1] if verdict else lines:
        if line.startswith("SCAN FAIL"):
            failures.append(line)
        say(line)
    if verdict is None:
        fail(f"the simulation ended without a verdict (exit status {status}, log in {out / 'run.log'})")
    elif verdict.group(1) != "PASS" and not failures:
        fail("the bench failed without saying why")
    finish(out, started)


if __name__ == "__main__":
    main()
