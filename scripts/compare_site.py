#!/usr/bin/env python3
# ============================================================================
# compare_site.py
# Abstract of a level against another at the same site
# ============================================================================
"""Compare two LEF abstracts that must differ only in the cell name."""

import argparse
import difflib
import re
import sys
from pathlib import Path


def fail(message):
    print(f"COMPARE-SITE FAIL {message}")
    sys.exit(1)


def lines(path, name):
    if not path.is_file():
        fail(f"no abstract at {path}")
    text = path.read_text()
    if not re.search(rf"^MACRO {re.escape(name)}\s*$", text, flags=re.M):
        fail(f"{path} has no MACRO {name}")
    kept = [line.rstrip() for line in text.splitlines() if not line.lstrip().startswith("#")]
    return [re.sub(rf"\b{re.escape(name)}\b", "CELL", line) for line in kept]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="LEF of the level whose site is kept")
    parser.add_argument("reference_name")
    parser.add_argument("level", type=Path, help="LEF of the level placed at that site")
    parser.add_argument("level_name")
    args = parser.parse_args()

    old = lines(args.reference, args.reference_name)
    new = lines(args.level, args.level_name)
    pins = sum(1 for line in old if line.lstrip().startswith("PIN "))
    if not pins:
        fail(f"no pins in {args.reference}")
    differences = [line for line in difflib.unified_diff(old, new, lineterm="", n=0)
                   if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    if differences:
        for line in differences[:20]:
            print(line)
        fail(f"{len(differences)} lines differ beyond the cell name")
    print(f"COMPARE-SITE PASS {args.level.name} equals {args.reference.name} but for the cell name "
          f"({len(old)} lines, {pins} pins)")


if __name__ == "__main__":
    main()
