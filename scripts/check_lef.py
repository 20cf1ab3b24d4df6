# ============================================================================
# check_lef.py
# Hand-off LEF against the L outline and ports
# ============================================================================

import argparse
import os
import re
import sys

import odb

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
TOLERANCE = 0.001

# Port edge by interface
EDGES = [
    (re.compile(r"^s_snap_"), "notch"),
    (re.compile(r"^m_proj_"), "south"),
    (re.compile(r"^h[a-z]+(\[\d+\])?$"), "west"),
    (re.compile(r"^(core_clk|fabric_clk|core_rst_n|fabric_rst_n)$"), "west"),
    (re.compile(r"^scan_(mode|en|in|out)(\[\d+\])?$"), "west"),
]

failures = []
lines = []


class LefError(Exception):
    pass


def fail(text):
    failures.append(text)
    lines.append("FAIL " + text)


def note(text):
    lines.append("     " + text)


# ============================================================================
# LEF reader
# ============================================================================


def rectangle(x0, y0, x1, y1):
    return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]


def read_shape(statement, layer, shapes):
    """Append a RECT or POLYGON statement to shapes as (layer, points)."""
    words = statement[1:]
    if words and words[0] == "MASK":
        words = words[2:]
    if words and words[0] == "ITERATE":
        raise LefError(f"{statement[0]} ITERATE is not read")
    values = [float(word) for word in words]
    if layer is None:
        raise LefError(f"{statement[0]} before any LAYER")
    if statement[0] == "RECT":
        if len(values) != 4:
            raise LefError(f"RECT with {len(values)} values")
        shapes.append((layer, rectangle(*values)))
    else:
        if len(values) < 8 or len(values) % 2:
            raise LefError(f"POLYGON with {len(values)} values")
        shapes.append((layer, list(zip(values[0::2], values[1::2]))))


def read_lef(path):
    """Macros of a LEF file: {name: {"size", "pins", "obstructions"}}."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    tokens = re.findall(r";|[^\s;]+", text)
    if tokens[-2:] != ["END", "LIBRARY"]:
        raise LefError("the file does not end with END LIBRARY")
    macros = {}
    stack = []
    macro = pin = None
    layer = None
    position = 0
    while position < len(tokens):
        word = tokens[position]
        context = stack[-1][0] if stack else None
        if word == "END":
            if not stack:
                if tokens[position + 1:position + 2] == ["LIBRARY"]:
                    break
                raise LefError(f"END {tokens[position + 1]} outside any section")
            kind, name = stack.pop()
            if name is not None:
                if tokens[position + 1:position + 2] != [name]:
                    raise LefError(f"{kind} {name} closed by END {tokens[position + 1]}")
                position += 1
            position += 1
            continue
        if word == "MACRO" and context is None:
            name = tokens[position + 1]
            macro = macros[name] = {"size": None, "pins": {}, "obstructions": []}
            stack.append(("MACRO", name))
            position += 2
            continue
        if word in ("UNITS", "PROPERTYDEFINITIONS") and context is None:
            stack.append((word, word))
            position += 1
            continue
        if word == "PIN" and context == "MACRO":
            name = tokens[position + 1]
            pin = macro["pins"][name] = {"use": "SIGNAL", "shapes": []}
            stack.append(("PIN", name))
            position += 2
            continue
        if (word == "PORT" and context == "PIN") or (word == "OBS" and context == "MACRO"):
            stack.append((word, None))
            layer = None
            position += 1
            continue

        end = tokens.index(";", position) if ";" in tokens[position:] else -1
        if end < 0:
            raise LefError(f"statement {word} has no ';'")
        statement = tokens[position:end]
        position = end + 1
        if context == "MACRO" and word == "SIZE":
            if len(statement) != 4 or statement[2] != "BY":
                raise LefError("SIZE is not 'SIZE W BY H'")
            macro["size"] = (float(statement[1]), float(statement[3]))
        elif context == "PIN" and word == "USE":
            pin["use"] = statement[1]
        elif context in ("PORT", "OBS") and word == "LAYER":
            layer = statement[1]
        elif context in ("PORT", "OBS") and word in ("RECT", "POLYGON"):
            target = pin["shapes"] if context == "PORT" else macro["obstructions"]
            read_shape(statement, layer, target)
    if stack:
        raise LefError(f"{stack[-1][0]} {stack[-1][1] or ''} is not closed")
    return macros


# ============================================================================
# Geometry
# ============================================================================


def inside(point, polygon):
    """Point strictly inside a polygon, by ray casting."""
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def cells(polygons, boxes):
    """Centres and areas of the grid cells that the vertices of polygons and boxes cut."""
    xs = sorted({x for polygon in polygons for x, _ in polygon} | {x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for polygon in polygons for _, y in polygon} | {y for box in boxes for y in (box[1], box[3])})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            yield ((x0 + x1) / 2, (y0 + y1) / 2), (x1 - x0) * (y1 - y0)


def in_box(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def area_in_box(polygon, box):
    return sum(area for centre, area in cells([polygon], [box]) if inside(centre, polygon) and in_box(centre, box))


# ============================================================================
# Checks
# ============================================================================


def check_outline(macro, die, notch):
    lines.append("Outline")
    width, height = die[2], die[3]
    size = macro["size"]
    if size is None or abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        fail(f"SIZE {size} differs from the die, {width:.3f} x {height:.3f} um")
    else:
        note(f"SIZE {size[0]:.3f} BY {size[1]:.3f} is the die's bounding box")

    overlap = [points for layer, points in macro["obstructions"] if layer == "OVERLAP"]
    if not overlap:
        fail("no OVERLAP geometry, so the L is not shown")
        return
    wrong = 0.0
    for centre, area in cells(overlap, [die, notch]):
        wanted = in_box(centre, die) and not in_box(centre, notch)
        if any(inside(centre, polygon) for polygon in overlap) != wanted:
            wrong += area
    if wrong > TOLERANCE:
        fail(f"OVERLAP geometry differs from the die minus the notch by {wrong:.1f} um2")
    else:
        note(f"OVERLAP geometry is the die minus the notch from ({notch[0]:.3f}, {notch[1]:.3f})")


def check_notch(macro, notch):
    lines.append("")
    lines.append("Notch")
    shapes = [(f"obstruction on {layer}", points) for layer, points in macro["obstructions"] if layer != "OVERLAP"]
    for name, pin in macro["pins"].items():
        shapes += [(f"pin {name} on {layer}", points) for layer, points in pin["shapes"]]
    inside_notch = [(name, area_in_box(points, notch)) for name, points in shapes]
    inside_notch = [(name, area) for name, area in inside_notch if area > TOLERANCE]
    for name, area in inside_notch[:10]:
        fail(f"{name} covers {area:.1f} um2 of the notch")
    if len(inside_notch) > 10:
        fail(f"{len(inside_notch) - 10} more shapes in the notch")
    if not inside_notch:
        note(f"no obstruction or pin in the notch, of {len(shapes)} shapes")

    layers = sorted({layer for layer, _ in macro["obstructions"] if layer != "OVERLAP"})
    note(f"obstructed layers: {', '.join(layers)}")
    if CHIP_LAYER in layers:
        fail(f"{CHIP_LAYER} is obstructed, but it belongs to the chip")


def check_pins(macro, block):
    lines.append("")
    lines.append("Pins")
    pins = macro["pins"]
    signals = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        pin = pins.get(name)
        if pin is None:
            fail(f"{'supply' if supply else 'signal'} pin {name} of the database is missing")
            continue
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
        layers = {layer for layer, _ in pin["shapes"]}
        if supply:
            if pin["use"] != bterm.getSigType():
                fail(f"supply pin {name} has USE {pin['use']}")
            if layers != {SUPPLY_PIN_LAYER}:
                fail(f"supply pin {name} on {', '.join(sorted(layers))}")
            else:
                note(f"supply pin {name} ({pin['use']}): {len(pin['shapes'])} shapes on {SUPPLY_PIN_LAYER}")
        else:
            signals += 1
            if not layers <= set(SIGNAL_LAYERS):
                fail(f"signal pin {name} on {', '.join(sorted(layers - set(SIGNAL_LAYERS)))}")
    names = {bterm.getName() for bterm in block.getBTerms()}
    for name in sorted(set(pins) - names):
        fail(f"pin {name} is not a terminal of the database")
    note(f"{signals} signal pins checked against the database's terminals")


def port_edge(name):
    return next((edge for pattern, edge in EDGES if pattern.search(name)), None)


def on_edge(points, edge, die, notch):
    """Whether a pin shape lies inside the L and touches its edge."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if edge == "west":
        return abs(min(xs) - die[0]) <= TOLERANCE and die[1] <= min(ys) and max(ys) <= die[3]
    if edge == "south":
        return abs(min(ys) - die[1]) <= TOLERANCE and die[0] <= min(xs) and max(xs) <= die[2]
    if edge == "notch":
        return (abs(max(xs) - notch[0]) <= TOLERANCE and min(xs) >= die[0]
                and notch[1] <= min(ys) and max(ys) <= notch[3])
    return False


def check_edges(macro):
    lines.append("")
    lines.append("Edges")
    if macro["size"] is None:
        fail("no SIZE, so the edges are unknown")
        return
    die = (0.0, 0.0) + macro["size"]
    notch = (die[2] / 2, die[3] / 2, die[2], die[3])
    counts = {}
    layers = {}
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = port_edge(name)
        if edge is None:
            fail(f"signal pin {name} belongs to no interface edge")
            continue
        off = [layer for layer, points in pin["shapes"] if not on_edge(points, edge, die, notch)]
        if off:
            fail(f"signal pin {name} has shapes on {', '.join(sorted(set(off)))} off its {edge} edge")
        counts[edge] = counts.get(edge, 0) + 1
        layers.setdefault(edge, set()).update(layer for layer, _ in pin["shapes"])
    for edge, text in (("west", "west edge, x = 0: AHB-Lite, clocks, resets and scan"),
                       ("south", "south edge, y = 0: projected stream"),
                       ("notch", f"notch's east-facing edge, x = {notch[0]:.3f}: channelizer stream")):
        note(f"{counts.get(edge, 0):3d} pins on the {text}, on {', '.join(sorted(layers.get(edge, []))) or 'no layer'}")

    on_chip_layer = [name for name, pin in macro["pins"].items() for layer, _ in pin["shapes"] if layer == CHIP_LAYER]
    on_chip_layer += ["an obstruction" for layer, _ in macro["obstructions"] if layer == CHIP_LAYER]
    if on_chip_layer:
        fail(f"{CHIP_LAYER} holds shapes of {', '.join(sorted(set(on_chip_layer))[:5])}")
    else:
        note(f"no pin or obstruction on {CHIP_LAYER}")


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="database that the LEF was written from")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    if not os.path.isfile(args.db):
        print(f"check_lef FAIL: no database {args.db}")
        sys.exit(2)
    block = odb.read_db(odb.dbDatabase.create(), args.db).getChip().getBlock()
    name = block.getName()
    dbu = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = (area.xMin() / dbu, area.yMin() / dbu, area.xMax() / dbu, area.yMax() / dbu)
    notch = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2, die[2], die[3])

    try:
        macros = read_lef(args.lef)
    except (OSError, LefError, ValueError, IndexError) as error:
        print(f"check_lef FAIL: {args.lef} can't be read: {error}")
        sys.exit(2)
    if name not in macros:
        print(f"check_lef FAIL: no MACRO {name} in {args.lef}")
        sys.exit(2)

    lines.append(f"LEF {args.lef}, MACRO {name}")
    lines.append("")
    check_outline(macros[name], die, notch)
    check_notch(macros[name], notch)
    check_pins(macros[name], block)
    check_edges(macros[name])

    verdict = "FAIL" if failures else "PASS"
    lines.append("")
    lines.append(f"check_lef {verdict}: {len(failures)} failures")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


main()
