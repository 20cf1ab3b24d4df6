#!/usr/bin/env python3
# ============================================================================
# clock_paths.py
# Setup paths of two stages compared, clocks and wires
# ============================================================================
"""Setup paths that clock_paths.tcl wrote at two stages, compared by endpoint."""

import argparse
import json
import sys

NS = 1e9
FF = 1e15
UM = 1e6


def read_paths(path):
    with open(path) as handle:
        data = json.load(handle)
    paths = {}
    for entry in data["paths"]:
        # An endpoint in two path groups has a check in each, and the worse
        # one is kept.
        checks = entry["report"].get("checks", [])
        if not checks:
            sys.exit(f"clock_paths: {path} holds no check for {entry['endpoint']}")
        wire = {name.replace("\\", ""): lengths for name, lengths in entry["wire"].items()}
        paths[entry["endpoint"]] = (min(checks, key=lambda check: check["slack"]), wire)
    if not paths:
        sys.exit(f"clock_paths: {path} holds no paths")
    return data["parasitics"], paths


def split(check):
    """Launch and capture clock, setup, CRPR and the data delay in cells and wires."""
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    cells = wires = 0.0
    before = launch
    for pin in check["source_path"]:
        step = pin["arrival"] - before
        if "capacitance" in pin:
            cells += step
        else:
            wires += step
        before = pin["arrival"]
    return {
        "slack": check["slack"] * NS,
        "launch": launch * NS,
        "capture": capture * NS,
        "crpr": check.get("crpr", 0.0) * NS,
        "setup": check.get("margin", 0.0) * NS,
        "cells": cells * NS,
        "wires": wires * NS,
        "start": check["startpoint"],
    }


def stages(check, wire):
    """Each driver on the data path with its load and the wire to the next pin."""
    found = []
    path = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else path[0]["arrival"]
    before = launch
    for index, pin in enumerate(path):
        if "capacitance" not in pin:
            before = pin["arrival"]
            continue
        after = path[index + 1] if index + 1 < len(path) else None
        distance = ""
        wire_delay = 0.0
        if after is not None:
            wire_delay = after["arrival"] - pin["arrival"]
            distance = (abs(after["x"] - pin["x"]) + abs(after["y"] - pin["y"])) * UM
        found.append({
            "pin": pin["pin"],
            "cell": pin["cell"],
            "load": pin["capacitance"] * FF,
            "slew": pin["slew"] * NS,
            "delay": (pin["arrival"] - before) * NS,
            "wire_delay": wire_delay * NS,
            "net": pin.get("net", ""),
            "layers": wire.get(pin.get("net", ""), {}).get("layers", {}),
            "distance": distance,
        })
        before = pin["arrival"]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="paths of the earlier stage")
    parser.add_argument("second", help="paths of the later stage")
    parser.add_argument("--labels", nargs=2, default=["first", "second"])
    parser.add_argument("--detail", type=int, default=3, help="worst endpoints of the second stage listed by stage")
    parser.add_argument("--out", help="report file, else standard output")
    args = parser.parse_args()

    first_parasitics, first = read_paths(args.first)
    second_parasitics, second = read_paths(args.second)
    out = open(args.out, "w") if args.out else sys.stdout
    label_a, label_b = args.labels

    print(f"{label_a}: {first_parasitics}", file=out)
    print(f"{label_b}: {second_parasitics}", file=out)
    print("", file=out)

    # ========================================================================
    # Endpoint by endpoint
    # ========================================================================

    common = [name for name in second if name in first]
    missing = [name for name in list(first) + list(second) if name not in first or name not in second]
    if not common:
        sys.exit("clock_paths: the two stages share no endpoint")

    print(f"Setup slack and its parts, {label_a} -> {label_b} (ns). A change of launch clock counts against", file=out)
    print("the slack, and a change of capture clock for it.", file=out)
    print("", file=out)
    print(f"{'Slack':>7} {'Slack':>7} {'Launch':>13} {'Capture':>13} {'Setup':>13} {'Cells':>13} {'Wires':>13}  Endpoint", file=out)
    print(f"{label_a[:7]:>7} {label_b[:7]:>7} " + " ".join(f"{label_a[:6]:>6} {label_b[:6]:>6}" for _ in range(5)), file=out)
    ordered = sorted(common, key=lambda name: split(second[name][0])["slack"])
    for name in ordered:
        a = split(first[name][0])
        b = split(second[name][0])
        same = "" if a["start"] == b["start"] else "  (startpoints differ)"
        print(f"{a['slack']:7.3f} {b['slack']:7.3f} "
              + " ".join(f"{a[key]:6.3f} {b[key]:6.3f}" for key in ("launch", "capture", "setup", "cells", "wires"))
              + f"  {name}{same}", file=out)
    print("", file=out)
    for name in missing:
        print(f"Read at one stage only: {name}", file=out)
    if missing:
        print("", file=out)

    # ========================================================================
    # Nets on the worst paths
    # ========================================================================

    # Every net driven on the data paths that both stages read, counted
    # once, with its load and its length by layer at both stages. The pins
    # are the same at both, so a change of load is a change of wire.
    nets = {}
    for name in ordered:
        a_stages = {stage["pin"]: stage for stage in stages(*first[name])}
        for stage in stages(*second[name]):
            if stage["pin"] in a_stages and stage["net"] not in nets:
                nets[stage["net"]] = (a_stages[stage["pin"]], stage)
    layers = sorted({layer for a, b in nets.values() for layer in list(a["layers"]) + list(b["layers"])})
    print(f"Nets driven on these paths, {len(nets)} nets: wire by layer (um) and load (fF)", file=out)
    print("", file=out)
    print(f"{'Stage':<14} " + " ".join(f"{layer:>9}" for layer in layers) + f" {'Total':>9} {'Load':>9}", file=out)
    for label, index in ((label_a, 0), (label_b, 1)):
        lengths = [sum(pair[index]["layers"].get(layer, 0.0) for pair in nets.values()) for layer in layers]
        total = sum(pair[index]["load"] for pair in nets.values())
        print(f"{label[:14]:<14} " + " ".join(f"{length:9.0f}" for length in lengths)
              + f" {sum(lengths):9.0f} {total:9.1f}", file=out)
    print("", file=out)

    # Nets that run mostly on one layer show that layer's own change.
    print(f"Nets with over 70% of their wire on one layer and over 50 um in all ({label_a} -> {label_b})", file=out)
    print("", file=out)
    print(f"{'Layer':<8} {'Nets':>5} {'Wire um':>17} {'Load fF':>17} {'Ratio':>6} {'Added aF/um':>12}", file=out)
    for layer in layers:
        chosen = []
        for a, b in nets.values():
            length = sum(b["layers"].values())
            if length > 50 and b["layers"].get(layer, 0.0) > 0.7 * length:
                chosen.append((a, b))
        if not chosen:
            continue
        a_length = sum(sum(a["layers"].values()) for a, _ in chosen)
        b_length = sum(sum(b["layers"].values()) for _, b in chosen)
        a_load = sum(a["load"] for a, _ in chosen)
        b_load = sum(b["load"] for _, b in chosen)
        print(f"{layer:<8} {len(chosen):5d} {a_length:8.0f} {b_length:8.0f} {a_load:8.1f} {b_load:8.1f} "
              f"{b_load / a_load:6.2f} {(b_load - a_load) / b_length * 1000:12.0f}", file=out)
    print("", file=out)

    # ========================================================================
    # Worst paths by stage
    # ========================================================================

    for name in ordered[:args.detail]:
        a_check, a_wire = first[name]
        b_check, b_wire = second[name]
        print(f"Endpoint {name}", file=out)
        print(f"  {label_a}: from {a_check['startpoint']}, slack {a_check['slack'] * NS:.3f} ns", file=out)
        print(f"  {label_b}: from {b_check['startpoint']}, slack {b_check['slack'] * NS:.3f} ns", file=out)
        print("", file=out)
        a_stages = {stage["pin"]: stage for stage in stages(a_check, a_wire)}
        print(f"{'Load fF':>15} {'Slew ns':>13} {'Cell ns':>13} {'Wire ns':>13} {'Wire um':>15} {'To pin':>7}  Driver (cell)", file=out)
        for stage in stages(b_check, b_wire):
            other = a_stages.get(stage["pin"])

            def pair(key, form):
                left = format(other[key], form) if other else "-"
                return f"{left:>6} {format(stage[key], form):>6}"

            before = format(sum(other["layers"].values()), ".0f") if other else "-"
            routed = f"{before:>7} {sum(stage['layers'].values()):7.0f}"
            distance = f"{stage['distance']:7.0f}" if stage["distance"] != "" else f"{'-':>7}"
            print(f"{pair('load', '.1f'):>15} {pair('slew', '.3f')} {pair('delay', '.3f')} "
                  f"{pair('wire_delay', '.3f')} {routed} {distance}  {stage['pin']} ({stage['cell']})", file=out)
        print("", file=out)

    if args.out:
        out.close()


if __name__ == "__main__":
    main()
