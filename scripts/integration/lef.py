# ============================================================================
# lef.py
# Outline, pins and supply straps of the hand-off LEF
# ============================================================================

import argparse
import re
import sys

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                  "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL"}
OPENERS = {"MACRO", "PIN", "PORT", "OBS", "END"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
TOLERANCE = 0.0005


class LefError(Exception):
    pass


# ============================================================================
# LEF reader
# ============================================================================


def read_macro(path, name):
    """SIZE, pins and obstructions of one macro; any statement not known here fails."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    statements = []
    for chunk in text.split(";"):
        rows = [row.split() for row in chunk.splitlines() if row.split()]
        while rows and rows[0][0] in OPENERS:
            statements.append(rows.pop(0))
        statements.append([word for row in rows for word in row])
    macro = None
    pin = None
    section = None
    layer = None
    for words in statements:
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO" and words[1:] == [name]:
            macro = {"size": None, "pins": {}, "obstructions": []}
            section = "macro"
        elif macro is None or section == "done":
            continue
        elif keyword == "END" and len(words) == 2 and words[1] == name and section == "macro":
            section = "done"
        elif keyword == "PIN" and section == "macro":
            pin = macro["pins"][words[1]] = {"use": "SIGNAL", "direction": None, "gate": 0.0, "diff": 0.0,
                                              "shapes": []}
            section = "pin"
        elif keyword == "PORT" and section == "pin":
            section = "port"
            layer = None
        elif keyword == "OBS" and section == "macro":
            section = "obs"
            layer = None
        elif keyword == "END" and section in ("port", "obs") and len(words) == 1:
            section = "pin" if section == "port" else "macro"
        elif keyword == "END" and section == "pin" and len(words) == 2:
            section = "macro"
        elif keyword == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and section in ("port", "obs") and layer:
            values = [float(word) for word in words[1:]]
            if keyword == "RECT" and len(values) == 4:
                shape = ("rect", values)
            elif keyword == "POLYGON" and len(values) >= 8 and len(values) % 2 == 0:
                shape = ("polygon", values)
            else:
                raise LefError(f"{keyword} with {len(values)} values")
            (pin["shapes"] if section == "port" else macro["obstructions"]).append((layer, shape))
        elif section == "pin" and keyword in PIN_STATEMENTS:
            if keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "ANTENNAGATEAREA":
                pin["gate"] += float(words[1])
            elif keyword == "ANTENNADIFFAREA":
                pin["diff"] += float(words[1])
        elif section == "macro" and keyword in MACRO_STATEMENTS:
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
        else:
            raise LefError(f"statement not read in {section}: {' '.join(words)[:60]}")
    if macro is None:
        raise LefError(f"no MACRO {name}")
    if section != "done":
        raise LefError(f"MACRO {name} is not closed")
    if macro["size"] is None:
        raise LefError("no SIZE")
    return macro


# ============================================================================
# Figures
# ============================================================================


def close(a, b):
    return abs(a - b) <= TOLERANCE


def pin_edge(box, width, height):
    x0, y0, x1, y1 = box
    if close(x0, 0.0):
        return "west", (y0 + y1) / 2, x1 - x0
    if close(y0, 0.0):
        return "south", (x0 + x1) / 2, y1 - y0
    if close(x1, width / 2) and y0 >= height / 2 - TOLERANCE:
        return "notch", (y0 + y1) / 2, x1 - x0
    return None, None, None


def steps(centres):
    centres = sorted(centres)
    return sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="goshenite")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"LEF {args.lef}, MACRO {args.macro}", ""]
    failures = []

    def fail(text):
        failures.append(text)
        lines.append("FAIL " + text)

    try:
        macro = read_macro(args.lef, args.macro)
    except (OSError, LefError, ValueError, IndexError) as error:
        fail(f"the LEF can't be read: {error}")
        macro = None

    if macro:
        width, height = macro["size"]

        # Outline
        overlap = [shape for layer, shape in macro["obstructions"] if layer == "OVERLAP"]
        lines.append(f"SIZE {width:.2f} BY {height:.2f} um")
        if len(overlap) != 1 or overlap[0][0] != "polygon":
            fail("the outline is not one OVERLAP polygon")
        else:
            values = overlap[0][1]
            corners = list(zip(values[0::2], values[1::2]))
            area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))) / 2
            lines.append(f"OVERLAP polygon of {len(corners)} corners, {area:,.0f} um2:")
            for number, (x, y) in enumerate(corners, 1):
                lines.append(f"  {number}  {x:10.2f} {y:10.2f}")
        lines.append("")

        # Obstructions
        lines.append("Obstructions, and their distance from the east and north edges (um)")
        lines.append("")
        lines.append(f"{'Layer':<10} {'Shapes':>6} {'East':>8} {'North':>8}")
        layers = {}
        for layer, (kind, values) in macro["obstructions"]:
            if layer != "OVERLAP":
                layers.setdefault(layer, []).append(values)
        for layer, shapes in layers.items():
            east = width - max(max(values[0::2]) for values in shapes)
            north = height - max(max(values[1::2]) for values in shapes)
            lines.append(f"{layer:<10} {len(shapes):6d} {east:8.2f} {north:8.2f}")
        if "TopMetal2" in layers:
            fail("TopMetal2 is obstructed")
        lines.append("")

        # Signal pins by bus
        buses = {}
        edges = {}
        for name, pin in macro["pins"].items():
            if pin["use"] != "SIGNAL":
                continue
            rects = [values for layer, (kind, values) in pin["shapes"] if kind == "rect"]
            if len(pin["shapes"]) != 1 or len(rects) != 1:
                fail(f"signal pin {name} is not one rectangle")
                continue
            edge, centre, depth = pin_edge(rects[0], width, height)
            if edge is None:
                fail(f"signal pin {name} lies on no pin edge")
                continue
            layer = pin["shapes"][0][0]
            match = re.match(r"^(.*)\[(\d+)\]$", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            bus = buses.setdefault(base, {"direction": pin["direction"], "bits": [], "edges": set(), "layers": set(),
                                          "centres": []})
            bus["bits"].append(bit)
            bus["edges"].add(edge)
            bus["layers"].add(layer)
            bus["centres"].append((centre, bit))
            x0, y0, x1, y1 = rects[0]
            size = (round(y1 - y0, 3), round(depth, 3)) if edge != "south" else (round(x1 - x0, 3), round(depth, 3))
            edges.setdefault(edge, {"centres": [], "sizes": set(), "gate": 0, "diff": 0})
            edges[edge]["centres"].append(centre)
            edges[edge]["sizes"].add(size)
            edges[edge]["gate"] += pin["gate"] > 0
            edges[edge]["diff"] += pin["diff"] > 0

        lines.append("Signal pins by port, centres in um")
        lines.append("")
        lines.append(f"{'Port':<22} {'Dir':<6} {'Bits':>4} {'Edge':<6} {'Layer':<7} {'Centres':<24} Bit 0 lowest")
        for base, bus in buses.items():
            bits = [bit for bit in bus["bits"] if bit is not None]
            label = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
            centres = sorted(bus["centres"])
            axis = "x" if bus["edges"] == {"south"} else "y"
            span = f"{axis} {centres[0][0]:,.2f}" + (f" to {centres[-1][0]:,.2f}" if len(centres) > 1 else "")
            lowest = "-" if not bits else ("yes" if centres[0][1] == min(bits) else "no")
            lines.append(f"{label:<22} {bus['direction'].lower():<6} {len(bus['bits']):4d} "
                         f"{','.join(sorted(bus['edges'])):<6} {','.join(sorted(bus['layers'])):<7} {span:<24} {lowest}")
            if len(bus["edges"]) > 1:
                fail(f"{base} is split over the edges {', '.join(sorted(bus['edges']))}")
        lines.append("")
        lines.append("Signal pins by edge")
        lines.append("")
        lines.append(f"{'Edge':<6} {'Pins':>5} {'Pitches (um)':<16} {'Size (um)':<14} {'Gate area':>9} {'Diff area':>9}")
        for edge in ("west", "south", "notch"):
            if edge not in edges:
                fail(f"no signal pin on the {edge} edge")
                continue
            entry = edges[edge]
            pitches = " ".join(f"{value:.2f}" for value in steps(entry["centres"]))
            sizes = " ".join(f"{a:.2f} x {b:.2f}" for a, b in sorted(entry["sizes"]))
            lines.append(f"{edge:<6} {len(entry['centres']):5d} {pitches:<16} {sizes:<14} {entry['gate']:9d} "
                         f"{entry['diff']:9d}")
        lines.append("")
        lines.append("Size is the width along the edge by the depth from it. The area columns count")
        lines.append("the pins that carry ANTENNAGATEAREA and ANTENNADIFFAREA.")
        lines.append("")

        # Supply straps
        lines.append("Supply straps, in um")
        lines.append("")
        lines.append(f"{'Net':<4} {'Part of the L':<15} {'Straps':>6} {'Layer':<10} {'Width':>6} {'Pitch':>6} "
                     f"{'Left edges':<22} Extent in y (straps)")
        lefts = {}
        for net in ("VSS", "VDD"):
            pin = macro["pins"].get(net)
            if pin is None or pin["use"] not in ("POWER", "GROUND"):
                fail(f"no supply pin {net}")
                continue
            for part, inside in (("west half", lambda box: box[2] <= width / 2 + TOLERANCE),
                                 ("south-east arm", lambda box: box[0] >= width / 2 - TOLERANCE)):
                straps = sorted((values, layer) for layer, (kind, values) in pin["shapes"]
                                if kind == "rect" and inside(values))
                if not straps:
                    fail(f"no {net} strap in the {part}")
                    continue
                boxes = [values for values, layer in straps]
                widths = sorted({round(box[2] - box[0], 2) for box in boxes})
                pitch = " ".join(f"{value:.2f}" for value in steps([box[0] for box in boxes]))
                spans = {}
                for box in boxes:
                    span = (round(box[1], 2), round(box[3], 2))
                    spans[span] = spans.get(span, 0) + 1
                extent = ", ".join(f"{low:.2f} to {high:,.2f} ({count})" for (low, high), count in sorted(spans.items()))
                layer = ",".join(sorted({layer for values, layer in straps}))
                widths = " ".join(f"{value:.2f}" for value in widths)
                edges_x = f"{boxes[0][0]:,.2f} to {boxes[-1][0]:,.2f}"
                lines.append(f"{net:<4} {part:<15} {len(boxes):6d} {layer:<10} {widths:>6} {pitch:>6} "
                             f"{edges_x:<22} {extent}")
                lefts[(net, part)] = boxes
        for part in ("west half", "south-east arm"):
            if ("VSS", part) in lefts and ("VDD", part) in lefts:
                gaps = sorted({round(vdd[0] - vss[2], 2) for vss, vdd in zip(lefts[("VSS", part)], lefts[("VDD", part)])})
                lines.append(f"VDD east of VSS, edge to edge, in the {part}: {' '.join(f'{gap:.2f}' for gap in gaps)}")
        lines.append("")

    lines.append(f"lef {'FAIL' if failures else 'PASS'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(1 if failures else 0)


main()
