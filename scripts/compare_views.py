# ============================================================================
# compare_views.py
# Differences between two sets of hand-off views
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"COMPARE-VIEWS ERROR {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def lef_pins(text):
    pins = {}
    for name, body in re.findall(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", text, flags=re.S):
        pins[name] = " ".join(body.split())
    return pins


def compare_lef(old, new):
    old_text = read(old)
    new_text = read(new)
    strip = lambda text: [line for line in text.splitlines() if not line.lstrip().startswith("#")]
    old_pins = lef_pins(old_text)
    new_pins = lef_pins(new_text)
    if not old_pins or not new_pins:
        fail("a LEF without pins")
    changed = sorted(name for name in old_pins if new_pins.get(name) != old_pins[name])
    added = sorted(set(new_pins) - set(old_pins))
    same = strip(old_text) == strip(new_text)
    print(f"lef: {'identical' if same else 'differs'} apart from comments; "
          f"{len(old_pins)} pins, {len(changed)} changed, {len(added)} added")
    return same and not changed and not added


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def netlist_cells(text):
    cells = {}
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[name.lstrip("\\")] = master
    return cells


def module_ports(text):
    found = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, flags=re.S)
    if not found:
        fail("no module header in a netlist")
    return found.group(1), [port.strip() for port in found.group(2).split(",")]


def compare_netlist(old, new):
    old_text = read(old)
    new_text = read(new)
    old_top, old_ports = module_ports(old_text)
    new_top, new_ports = module_ports(new_text)
    old_cells = netlist_cells(old_text)
    new_cells = netlist_cells(new_text)
    added = sorted(set(new_cells) - set(old_cells))
    removed = sorted(set(old_cells) - set(new_cells))
    resized = sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name] != new_cells[name])
    print(f"netlist: module {old_top} -> {new_top}, ports {'equal' if old_ports == new_ports else 'differ'}; "
          f"{len(old_cells)} -> {len(new_cells)} cells, {len(added)} added, {len(removed)} removed, "
          f"{len(resized)} of other master")
    return old_top == new_top and old_ports == new_ports


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def liberty_arcs(text):
    """Every table of every timing arc as (pin, related pin, type, table) -> values."""
    arcs = {}
    pin = None
    for block in re.split(r"\n\s*pin\s*\(", text)[1:]:
        pin = block.split(")", 1)[0].strip().strip('"')
        for timing in re.split(r"\btiming\s*\(\s*\)", block)[1:]:
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", timing)
            for table, values in re.findall(r"(\w+)\s*\(\s*\w*\s*\)\s*\{[^{}]*?values\s*\(([^;]*)\)\s*;", timing):
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values)]
                key = (pin, related.group(1).strip() if related else "",
                       kind.group(1).strip() if kind else "combinational", table)
                arcs[key] = numbers
    return arcs


def compare_liberty(old, new):
    old_arcs = liberty_arcs(read(old))
    new_arcs = liberty_arcs(read(new))
    if not old_arcs or not new_arcs:
        fail(f"no timing arcs read from {old} or {new}")
    missing = sorted(set(old_arcs) - set(new_arcs))
    added = sorted(set(new_arcs) - set(old_arcs))
    worst = (0.0, None)
    changed = 0
    for key in set(old_arcs) & set(new_arcs):
        if len(old_arcs[key]) != len(new_arcs[key]):
            fail(f"table {key} changed its size")
        delta = max((abs(a - b) for a, b in zip(old_arcs[key], new_arcs[key])), default=0.0)
        if delta > 0:
            changed += 1
        if delta > worst[0]:
            worst = (delta, key)
    where = "" if worst[1] is None else f" (pin {worst[1][0]}, related {worst[1][1]}, {worst[1][2]}, {worst[1][3]})"
    print(f"liberty {Path(new).name}: {len(old_arcs)} tables, {len(missing)} missing, {len(added)} added, "
          f"{changed} with other values, largest change {worst[0]:.4f} ns{where}")
    return not missing and not added


# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

def compare_sdc(old, new):
    strip = lambda text: [line for line in text.splitlines() if line.strip() and not line.startswith("#")]
    old_lines = strip(read(old))
    new_lines = strip(read(new))
    differing = sum(1 for a, b in zip(old_lines, new_lines) if a != b) + abs(len(old_lines) - len(new_lines))
    print(f"sdc {Path(new).name}: {len(old_lines)} -> {len(new_lines)} lines, {differing} differ")
    return True


def spef_nets(text):
    return {name: float(cap) for name, cap in re.findall(r"^\*D_NET\s+(\S+)\s+(\S+)", text, flags=re.M)}


def compare_spef(old, new):
    old_nets = spef_nets(read(old))
    new_nets = spef_nets(read(new))
    if not old_nets or not new_nets:
        fail("no nets read from a SPEF")
    common = set(old_nets) & set(new_nets)
    changed = sum(1 for name in common if old_nets[name] != new_nets[name])
    print(f"spef {Path(new).name}: {len(old_nets)} -> {len(new_nets)} nets, "
          f"{len(set(new_nets) - set(old_nets))} added, {len(set(old_nets) - set(new_nets))} removed, "
          f"{changed} of the rest with other capacitance; total {sum(old_nets.values()):.2f} -> {sum(new_nets.values()):.2f}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--name", default="goshenite")
    args = parser.parse_args()

    keep = compare_lef(args.old / f"{args.name}.lef", args.new / f"{args.name}.lef")
    keep &= compare_netlist(args.old / f"{args.name}.v", args.new / f"{args.name}.v")
    for corner in ("slow", "fast"):
        keep &= compare_liberty(args.old / f"{args.name}_{corner}.lib", args.new / f"{args.name}_{corner}.lib")
        compare_spef(args.old / f"{args.name}_{corner}.spef", args.new / f"{args.name}_{corner}.spef")
        for mode in ("func", "shift"):
            compare_sdc(args.old / f"{mode}_{corner}.sdc", args.new / f"{mode}_{corner}.sdc")
    print("COMPARE-VIEWS " + ("PASS: abstract, ports and model pins unchanged" if keep
                              else "FAIL: the abstract, the ports or the model pins changed"))
    sys.exit(0 if keep else 1)


if __name__ == "__main__":
    main()
