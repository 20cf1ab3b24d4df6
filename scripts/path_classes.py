#!/usr/bin/env python3
# ============================================================================
# path_classes.py
# Worst sign-off paths sorted into classes
# ============================================================================
"""Sort the endpoint slacks of a sign-off run into path classes.

Reads the sta.tsv tables that sign-off writes for each mode and corner and
prints, for setup at the slow corner and hold at the fast corner of function
mode, the worst paths of each class.
"""

import argparse
import re
import sys
from pathlib import Path

SRAM = re.compile(r"^(\w+)\.macro/(A_\w+)")

CLASSES = [
    ("SRAM read", lambda end, start: bool(SRAM.match(start)) and "A_DOUT" in start),
    ("SRAM write", lambda end, start: bool(SRAM.match(end))),
    ("register file", lambda end, start: "tracker.operands." in end or "tracker.operands." in start),
    ("MAC loop", lambda end, start: "tracker.mac." in end),
    ("ports", lambda end, start: "/" not in end or "/" not in start),
    ("other", lambda end, start: True),
]


def classify(end, start):
    for name, test in CLASSES:
        if test(end, start):
            return name
    raise AssertionError("no class")


def read_slacks(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"path_classes: short slack row in {path}: {fields}")
            side, check, slack, end, start = fields[1], fields[2], fields[4], fields[5], fields[6]
            try:
                value = float(slack)
            except ValueError:
                sys.exit(f"path_classes: unreadable slack {slack!r} in {path}")
            rows.append((side, check, value, end, start))
    if not rows:
        sys.exit(f"path_classes: no slack rows in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off output folder")
    parser.add_argument("--count", type=int, default=20, help="paths listed for each class")
    parser.add_argument("--out", type=Path, help="report file (default: standard output)")
    args = parser.parse_args()

    checks = [
        ("setup", "max", "setup", args.signoff / "timing/func/slow_1p08V_125C/sta.tsv"),
        ("hold", "min", "hold", args.signoff / "timing/func/fast_1p32V_m40C/sta.tsv"),
    ]
    lines = []
    for title, side, check, path in checks:
        if not path.is_file():
            sys.exit(f"path_classes: no {path}")
        rows = [row for row in read_slacks(path) if row[0] == side and row[1] == check]
        if not rows:
            sys.exit(f"path_classes: no {check} rows in {path}")
        corner = path.parent.name
        lines.append(f"{title.capitalize()} slack in ns, function mode, {corner}, "
                     f"worst {args.count} endpoints of each class")
        lines.append("")
        by_class = {}
        for row in rows:
            by_class.setdefault(classify(row[3], row[4]), []).append(row)
        lines.append(f"{'Class':<14} {'Endpoints':>9} {'Worst':>8} {'20th':>8}")
        for name, _ in CLASSES:
            found = sorted(by_class.get(name, []), key=lambda row: row[2])
            if not found:
                lines.append(f"{name:<14} {0:>9} {'none':>8} {'none':>8}")
                continue
            nth = found[min(args.count, len(found)) - 1][2]
            lines.append(f"{name:<14} {len(found):>9} {found[0][2]:>8.3f} {nth:>8.3f}")
        lines.append("")
        for name, _ in CLASSES:
            found = sorted(by_class.get(name, []), key=lambda row: row[2])[:args.count]
            if not found:
                continue
            lines.append(f"{name}:")
            for _, _, slack, end, start in found:
                lines.append(f"  {slack:8.3f}  {end}  <-  {start}")
            lines.append("")

    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
