#!/usr/bin/env python3
# ============================================================================
# synth_count.py
# Logic cell count of a flat synthesis report
# ============================================================================

import argparse
import re
import sys

# The count that set RANK: every mapped cell except buffers, delay cells,
# ties and the SRAM macros.
CELL = re.compile(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$")
TOTAL = re.compile(r"^\s+(\d+)\s+\S+\s+cells\s*$")


def main():
    parser = argparse.ArgumentParser(description="Count the logic cells of synth_stat.txt.")
    parser.add_argument("report")
    arguments = parser.parse_args()

    counts = {}
    total = None
    sections = 0
    try:
        with open(arguments.report) as report:
            for line in report:
                if line.startswith("=== "):
                    sections += 1
                match = TOTAL.match(line)
                if match and total is None:
                    total = int(match.group(1))
                match = CELL.match(line)
                if match:
                    counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    except OSError as error:
        print("FAIL %s" % error)
        return 1

    # A hierarchical report would list each module apart, and the flat sum
    # below would not hold.
    if sections != 1 or total is None or not counts:
        print("FAIL %s is not one flat module with a cell total" % arguments.report)
        return 1
    if sum(counts.values()) != total:
        print("FAIL cell lines add up to %d, the report's total is %d" % (sum(counts.values()), total))
        return 1

    def share(pattern):
        return sum(count for cell, count in counts.items() if re.match(pattern, cell))

    macros = share(r"RM_IHPSG13_")
    buffers = share(r"sg13g2_buf_\d+$")
    delays = share(r"sg13g2_dlygate")
    ties = share(r"sg13g2_tie(hi|lo)$")
    flops = share(r"sg13g2_s?dfr")
    gates = share(r"sg13g2_slgcp")
    logic = total - macros - buffers - delays - ties

    print("%-24s %8s" % ("Cells", "Count"))
    for name, value in (("total", total), ("SRAM macros", macros), ("buffers", buffers),
                        ("delay cells", delays), ("ties", ties), ("logic", logic),
                        ("of which flops", flops), ("of which clock gates", gates)):
        print("%-24s %8d" % (name, value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
