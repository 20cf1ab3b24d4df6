#!/usr/bin/env python3
# ============================================================================
# speed_grade_classes.py
# Failing and near endpoints by unit and path class
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

HEADER = ["slack", "check", "endpoint", "startpoint", "launch", "capture", "group"]

SRAM_PIN = re.compile(r"^(snap_ram[0-3]|cov_ram[01]|proj_ram)\.macro/A_")
SRAM_OUTPUT = re.compile(r"^(snap_ram[0-3]|cov_ram[01]|proj_ram)\.macro/A_DOUT\[")
REGFILE_SOURCE = re.compile(r"^tracker\.(operands\.g_row\[\d+\]\.|sequencer\.read[0-3]_addr\[)")
MAC_OPERAND = re.compile(r"^tracker\.mac\.operand_[ab]\[")
COV_SOURCE = re.compile(r"^(cov_ram[01]\.read_data\[|cov_lanes\.read_ram_returned\$|tracker\.sequencer\.cov_shift\[)")
ACCUMULATOR = re.compile(r"^tracker\.mac\.acc_(real|imag)\[")
RESET_CHECKS = {"recovery", "removal"}


def port(name, prefix):
    return "/" not in name and name.startswith(prefix)


def unit(name, *prefixes):
    return any(name.startswith(prefix + ".") for prefix in prefixes)


# First match wins, so a path between the clocks or at an SRAM pin is counted
# there and not with the unit that it ends in.
CLASSES = [
    ("crossing between core_clk and fabric_clk",
     lambda row: "-" not in (row["launch"], row["capture"]) and row["launch"] != row["capture"]),
    ("reset release (recovery and removal)",
     lambda row: row["check"] in RESET_CHECKS),
    ("flops into SRAM inputs",
     lambda row: bool(SRAM_PIN.match(row["endpoint"]))),
    ("SRAM outputs into their flops",
     lambda row: bool(SRAM_OUTPUT.match(row["startpoint"]))),
    ("register-file read",
     lambda row: bool(REGFILE_SOURCE.match(row["startpoint"]) and MAC_OPERAND.match(row["endpoint"]))),
    ("covariance rounding (cov_round)",
     lambda row: bool(COV_SOURCE.match(row["startpoint"])) and unit(row["endpoint"], "tracker.mac")),
    ("preload",
     lambda row: row["endpoint"].startswith("tracker.mac.preload_q[")),
    ("accumulate loop",
     lambda row: bool(ACCUMULATOR.match(row["startpoint"]) and ACCUMULATOR.match(row["endpoint"]))),
    ("other MAC stages",
     lambda row: unit(row["endpoint"], "tracker.mac")),
    ("lane accumulators (cov_lanes)",
     lambda row: unit(row["endpoint"], "cov_lanes")),
    ("normalization unit (rsqrt)",
     lambda row: unit(row["endpoint"], "tracker.root")),
    ("egress and m_proj outputs",
     lambda row: unit(row["endpoint"], "egress") or port(row["endpoint"], "m_proj_")),
    ("s_snap inputs and ingest",
     lambda row: unit(row["endpoint"], "ingest", "snap_banks")
     or port(row["endpoint"], "s_snap_") or port(row["startpoint"], "s_snap_")),
    ("host port (host_ahb, host_regs)",
     lambda row: unit(row["endpoint"], "host_ahb", "host_regs")
     or port(row["endpoint"], "h") or port(row["startpoint"], "h")),
    ("tracker sequencer and control",
     lambda row: unit(row["endpoint"], "tracker.sequencer")
     or (unit(row["endpoint"], "tracker") and not unit(row["endpoint"], "tracker.operands"))),
    ("other", lambda row: True),
]


def fail(message):
    sys.exit(f"speed_grade_classes: {message}")


def read_table(path):
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    if lines[0].split("\t") != HEADER:
        fail(f"{path}:1: header is not {' '.join(HEADER)}")

    rows = []
    ended = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if ended is not None:
            fail(f"{path}:{number}: line after the end line")
        if fields[0] == "end":
            if len(fields) != 2 or not fields[1].isdigit():
                fail(f"{path}:{number}: unreadable end line {line!r}")
            ended = int(fields[1])
            continue
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}: {line!r}")
        row = dict(zip(HEADER, fields))
        try:
            row["slack"] = float(row["slack"])
        except ValueError:
            fail(f"{path}:{number}: unreadable slack {row['slack']!r}")
        if not row["endpoint"] or not row["startpoint"] or not row["check"]:
            fail(f"{path}:{number}: empty field in {line!r}")
        rows.append(row)

    if ended is None:
        fail(f"{path} has no end line, so it was cut short")
    if ended != len(rows):
        fail(f"{path} holds {len(rows)} endpoints, its end line says {ended}")
    if not rows:
        fail(f"{path} holds no endpoints")
    return rows


def classify(row):
    for name, test in CLASSES:
        if test(row):
            return name
    raise AssertionError("no class")


def class_table(title, by_class, limit):
    lines = [title, ""]
    lines.append(f"{'Class':<42} {'Count':>6} {'Worst':>8}  Start -> end of the worst")
    total = 0
    for name, _ in CLASSES:
        found = [row for row in by_class.get(name, []) if row["slack"] < limit]
        total += len(found)
        if not found:
            lines.append(f"{name:<42} {0:>6} {'--':>8}")
            continue
        worst = min(found, key=lambda row: row["slack"])
        lines.append(f"{name:<42} {len(found):>6} {worst['slack']:>8.3f}  "
                     f"{worst['startpoint']} -> {worst['endpoint']}")
    lines.append(f"{'Total':<42} {total:>6}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Sort an endpoint slack table into path classes.")
    parser.add_argument("table", type=Path, help="table written by speed_grade_paths.tcl")
    parser.add_argument("--near", type=float, default=0.5, help="near-miss bound in ns")
    parser.add_argument("--report", type=Path, help="report file (default: standard output)")
    parser.add_argument("--ends", type=Path, help="file for the worst endpoint of each listed class")
    args = parser.parse_args()

    rows = read_table(args.table)
    by_class = {}
    for row in rows:
        by_class.setdefault(classify(row), []).append(row)

    checks = sorted({row["check"] for row in rows})
    lines = [f"{args.table}: {len(rows)} endpoints ({', '.join(checks)}), "
             f"worst {min(row['slack'] for row in rows):.3f} ns", ""]
    lines += class_table("Failing endpoints (slack below 0)", by_class, 0.0)
    lines += class_table(f"Near misses (slack below +{args.near:g} ns)", by_class, args.near)

    # Every failing endpoint left in "other" is listed, so none is hidden.
    others = sorted((row for row in by_class.get("other", []) if row["slack"] < args.near),
                    key=lambda row: row["slack"])
    lines.append(f"Endpoints of class other below +{args.near:g} ns: {len(others)}")
    for row in others:
        lines.append(f"  {row['slack']:8.3f}  {row['check']:<14} {row['startpoint']} -> {row['endpoint']}")
    lines.append("")

    text = "\n".join(lines)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    else:
        sys.stdout.write(text)

    if args.ends:
        ends = []
        for name, _ in CLASSES:
            found = [row for row in by_class.get(name, []) if row["slack"] < args.near]
            if found:
                ends.append(min(found, key=lambda row: row["slack"])["endpoint"])
        args.ends.write_text("".join(end + "\n" for end in ends))


if __name__ == "__main__":
    main()
