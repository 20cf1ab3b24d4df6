#!/usr/bin/env python3
# ============================================================================
# netlist_checksum.py
# Synthesized netlist against a released checksum
# ============================================================================

import argparse
import hashlib
import re
import sys

# Yosys writes each attribute on a line of its own. The src attributes hold
# the checkout's path and the source line numbers, so they are left out, and
# the sum covers every module, net, cell and connection.
ATTRIBUTE = re.compile(r"^\s*\(\*.*\*\)\s*$")


def main():
    parser = argparse.ArgumentParser(description="Compare a netlist with a released checksum.")
    parser.add_argument("netlist")
    parser.add_argument("--expect", required=True, help="SHA-256 of the released netlist")
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    lines = 0
    attributes = 0
    cells = 0
    try:
        with open(arguments.netlist, "rb") as netlist:
            for raw in netlist:
                text = raw.decode("ascii")
                if ATTRIBUTE.match(text):
                    attributes += 1
                    continue
                if "(*" in text or "*)" in text:
                    print("FAIL attribute not on a line of its own: %s" % text.strip())
                    return 1
                if re.match(r"^\s*sg13g2_\w+\s", text):
                    cells += 1
                digest.update(raw)
                lines += 1
    except (OSError, UnicodeDecodeError) as error:
        print("FAIL %s" % error)
        return 1

    if cells == 0:
        print("FAIL %s holds no kit cells" % arguments.netlist)
        return 1

    checksum = digest.hexdigest()
    print("%s: %d lines, %d kit cells, %d attribute lines left out" %
          (arguments.netlist, lines, cells, attributes))
    print("checksum  %s" % checksum)
    print("released  %s" % arguments.expect)
    if checksum != arguments.expect:
        print("FAIL the netlist differs from the released one")
        return 1
    print("PASS the netlist equals the released one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
