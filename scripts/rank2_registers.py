#!/usr/bin/env python3
# ============================================================================
# rank2_registers.py
# Flops of RANK 2 state in a RANK 1 netlist
# ============================================================================

import argparse
import re
import sys

# Registers that only RANK 2 code updates or reads, by RTL name and bit.
# A bit of None takes every bit of the register.
RANK2_REGISTERS = [
    ("tracker.sequencer.limit_q", None),
    ("tracker.sequencer.usable_q", None),
    ("tracker.sequencer.weight_q", None),
    ("tracker.sequencer.weak_row_q", None),
    ("tracker.sequencer.retry_q", None),
    ("tracker.sequencer.first_col_q", None),
    ("tracker.sequencer.below_q", {1}),
    ("tracker.sequencer.issue_preload_shift", {0}),
    ("tracker.mac.mul_preload_shift", {0}),
    ("tracker.mac.acc_preload_shift", {0}),
    ("tracker.sequencer.write1_data", set(range(12, 24))),
]

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(")
FLOP_NAME = re.compile(r"^(?P<register>[^\[$]+)(\[(?P<bit>\d+)\])?\$_\w+$")


def rank2_flops(path):
    found = []
    flops = 0
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or "df" not in match.group(1):
                continue
            flops += 1
            name = FLOP_NAME.match(match.group(2))
            if not name:
                continue
            bit = name.group("bit")
            for register, bits in RANK2_REGISTERS:
                if name.group("register") != register:
                    continue
                if bits is None or (bit is not None and int(bit) in bits):
                    found.append(match.group(2))
    return flops, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    flops, found = rank2_flops(args.netlist)

    # A netlist without flops was not read right
    if flops == 0:
        print(f"FAIL no flops found in {args.netlist}")
        return 1

    for name in found:
        print(f"rank 2 flop: {name}")
    verdict = "FAIL" if found else "PASS"
    print(f"{verdict} {len(found)} flops of RANK 2 state among {flops} flops in {args.netlist}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
