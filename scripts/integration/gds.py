# ============================================================================
# gds.py
# Density, edges, notch and TopMetal2 of the final GDS
# ============================================================================

import json
import re
import sys

import pya

# Set by klayout -rd: gds_file, lef_file, map_file, rules_file, report_file, threads,
# and design where the level is not goshenite
design = globals().get("design", "goshenite")
METALS = [("Metal1", "M1_j", "M1.j"), ("Metal2", "Mn_j", "M2.j"), ("Metal3", "Mn_j", "M3.j"),
          ("Metal4", "Mn_j", "M4.j"), ("Metal5", "Mn_j", "M5.j"), ("TopMetal1", "TM1_c", "TM1.c")]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]

lines = []
failures = []


def fail(text):
    failures.append(text)
    lines.append("FAIL " + text)


def finish():
    lines.append(f"gds {'FAIL' if failures else 'PASS'}")
    with open(report_file, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(1 if failures else 0)


# ============================================================================
# Inputs
# ============================================================================

# GDS layers by LEF layer name: drawing, fill, and every number in use
drawing = {}
fill = {}
numbers = {}
for line in open(map_file):
    words = line.split()
    if line.startswith("#") or len(words) != 4 or not words[2].isdigit():
        continue
    name, kinds, pair = words[0], words[1].split(","), (int(words[2]), int(words[3]))
    numbers.setdefault(name, set()).add(pair[0])
    if ("NET" in kinds or "ALL" in kinds) and name not in drawing:
        drawing[name] = pair
    if "FILL" in kinds:
        fill[name] = pair
for name in [metal for metal, _, _ in METALS] + ["TopMetal2", "DIEAREA"]:
    if name not in drawing:
        fail(f"no drawing layer of {name} in {map_file}")
for name in CHIP_LAYERS:
    if name not in numbers:
        fail(f"no GDS layer of {name} in {map_file}")

rules = json.load(open(rules_file))["drc_rules"]

# The L as the hand-off LEF draws it on OVERLAP
lef = open(lef_file).read()
overlap = re.search(r"LAYER OVERLAP ;\s*POLYGON\s+([-\d.\s]+);", lef)
if not overlap:
    fail(f"no OVERLAP polygon in {lef_file}")
if failures:
    finish()

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
values = [float(value) for value in overlap.group(1).split()]
corners = [pya.Point(round(x / dbu), round(y / dbu)) for x, y in zip(values[0::2], values[1::2])]
l_shape = pya.Region(pya.Polygon(corners))
l_box = l_shape.bbox()
notch = pya.Region(l_box) - l_shape
l_area = l_shape.area()
lines.append(f"GDS {gds_file}, top cell {top.name}")
if top.name != design:
    fail(f"the top cell is {top.name}, where {design} is wanted")
lines.append(f"L from the LEF's OVERLAP polygon: {len(corners)} corners, {l_area * dbu * dbu:,.0f} um2, "
             f"bounding box {l_box.width() * dbu:.2f} x {l_box.height() * dbu:.2f} um")
lines.append("")
if len(corners) != 6 or notch.is_empty():
    fail("the OVERLAP polygon is not an L")
    finish()


def layer_index(pair):
    return layout.find_layer(*pair) if pair else None


# ============================================================================
# Density over the L
# ============================================================================

# Drawn and fill shapes of each metal, merged and clipped to the L, in tiles
# spread over the threads.
class Total(pya.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.area += value


processor = pya.TilingProcessor()
processor.dbu = dbu
processor.threads = int(threads)
processor.tile_size(250.0, 250.0)
processor.input("outline", l_shape)
totals = {}
fills = {}
for name, _, _ in METALS:
    key = name.lower()
    index = layer_index(drawing[name])
    if index is None:
        fail(f"the GDS has no {name} layer {drawing[name][0]}/{drawing[name][1]}")
        finish()
    processor.input(key, top.begin_shapes_rec(index))
    expression = key
    index = layer_index(fill.get(name))
    fills[name] = 0
    if index is not None:
        fills[name] = pya.Region(top.begin_shapes_rec(index)).count()
        processor.input(f"{key}_fill", top.begin_shapes_rec(index))
        expression = f"({key} + {key}_fill)"
    totals[name] = Total()
    processor.output(f"{key}_area", totals[name])
    processor.queue(f"_output({key}_area, ({expression} & outline & _tile).area)")
processor.execute("Metal density")

lines.append("Density over the L (drawn and fill shapes, merged)")
lines.append("")
lines.append(f"{'Layer':<10} {'Area (um2)':>12} {'Density':>8} {'Kit minimum':>12}  {'Rule':<6} {'Fill shapes':>11}")
for name, key, rule in METALS:
    area = totals[name].area * dbu * dbu
    density = 100.0 * totals[name].area / l_area
    minimum = 100.0 * float(rules[key])
    mark = "  below" if density < minimum else ""
    lines.append(f"{name:<10} {area:12,.0f} {density:7.1f}% {minimum:11.0f}%  {rule:<6} {fills[name]:11d}{mark}")
lines.append("")
lines.append("A layer below the kit's minimum is reported and does not fail, because the")
lines.append("block carries no metal fill.")
lines.append("")

# ============================================================================
# Edge distances
# ============================================================================

# The nearest shape of each metal to each edge, the signal pins of the LEF
# left out because they reach their edges. Each instance of the top cell is
# taken by its bounding box on the layer, which is exact for the outer
# edges. The distance to the notch is taken in the larger of x and y, and
# given to the notch's west edge where the x part is the larger one and to
# its floor otherwise.
signal_pins = set()
for match in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", lef, re.S):
    if not re.search(r"USE SIGNAL ;", match.group(2)):
        continue
    layer = None
    for line in match.group(2).splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
        if found and layer in drawing:
            values = [round(float(value) / dbu) for value in found.groups()]
            signal_pins.add((drawing[layer],) + tuple(values))
if not signal_pins:
    fail(f"no signal pin shape in {lef_file}")

width, height = l_box.right, l_box.top
notch_x, notch_y = notch.bbox().left, notch.bbox().bottom
instances = list(top.each_inst())


def nearest_shapes(index, pair):
    """{side: distance in dbu} of the nearest shape on one layer."""
    nearest = {}
    boxes = [shape.bbox() for shape in top.shapes(index).each()]
    boxes = [box for box in boxes if (pair, box.left, box.bottom, box.right, box.top) not in signal_pins]
    boxes += [box for box in (instance.bbox(index) for instance in instances) if not box.empty()]
    for box in boxes:
        to_west = notch_x - box.right
        to_floor = notch_y - box.top
        for side, distance in (("west", box.left), ("south", box.bottom), ("east", width - box.right),
                               ("north", height - box.top),
                               ("notch west" if to_west >= to_floor else "notch floor", max(to_west, to_floor))):
            if side not in nearest or distance < nearest[side]:
                nearest[side] = distance
    return nearest


sides = ["west", "south", "east", "north", "notch west", "notch floor"]
lines.append("Nearest shape to each edge, in um, signal pins left out")
lines.append("")
lines.append(f"{'Layer':<10} {'West':>8} {'South':>8} {'East':>8} {'North':>8} {'Notch west':>11} {'Notch floor':>11}")
for name, _, _ in METALS + [("TopMetal2", None, None)]:
    index = layer_index(drawing[name])
    nearest = nearest_shapes(index, drawing[name]) if index is not None else {}
    cells = [f"{nearest[side] * dbu:.2f}" if side in nearest else "-" for side in sides]
    lines.append(f"{name:<10} {cells[0]:>8} {cells[1]:>8} {cells[2]:>8} {cells[3]:>8} {cells[4]:>11} {cells[5]:>11}")
lines.append("")

# ============================================================================
# Notch
# ============================================================================

# Every shape of every layer that overlaps the notch, but for the die
# boundary, which is drawn as the bounding box.
inside = []
die_index = layer_index(drawing["DIEAREA"])
for index in layout.layer_indexes():
    if index == die_index:
        continue
    shapes = pya.Region(top.begin_shapes_rec_overlapping(index, notch.bbox()))
    count = (shapes & notch).count()
    if count:
        inside.append((layout.get_info(index), count))
lines.append(f"Shapes in the notch: {sum(count for _, count in inside)}")
for info, count in inside:
    fail(f"{count} shapes on {info} lie in the notch")
if die_index is not None:
    for shape in top.shapes(die_index).each():
        box = shape.bbox()
        covers = ", which covers the notch" if box.contains(notch.bbox().center()) else ""
        lines.append(f"Die boundary (DIEAREA, {layout.get_info(die_index)}): ({box.left * dbu:.2f}, "
                     f"{box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}){covers}")
lines.append("")

# ============================================================================
# TopMetal2 and TopVia2
# ============================================================================

# Both layers belong to the chip, so every datatype of them counts.
lines.append("Chip layers")
lines.append("")
for name in CHIP_LAYERS:
    count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in numbers[name]:
            count += pya.Region(top.begin_shapes_rec(index)).count()
    lines.append(f"{name:<10} {count:8d} shapes")
    if count:
        fail(f"the block draws {count} shapes on {name}")

# TM2.bR in the way the kit's deck draws it: TopMetal2 wider than the rule's
# width, against all TopMetal2, where they run side by side for more than
# the rule's length. Shielding is switched off, because with it the wide
# lines hide behind their own copies in the first layer and two wide
# stripes 4 um apart give no pair.
space = float(rules["TM2_bR"])
half_width = float(rules["TM2_bR_w"]) / 2
length = float(rules["TM2_bR_cr"])
topmetal2 = pya.Region()
index = layer_index(drawing["TopMetal2"])
if index is not None:
    topmetal2.insert(top.begin_shapes_rec(index))
topmetal2.merge()
wide = topmetal2.sized(-round(half_width / dbu)).sized(round(half_width / dbu))
pairs = topmetal2.separation_check(wide, round(space / dbu), False, pya.Region.Euclidian, None,
                                   round(length / dbu) + 1, None, False)
lines.append(f"TM2.bR     {pairs.count():8d} edge pairs closer than {space:.2f} um, where a line is wider than "
             f"{2 * half_width:.2f} um and the run exceeds {length:.1f} um ({wide.count()} wide lines)")
if pairs.count():
    for pair in list(pairs.each())[:5]:
        box = pair.bbox()
        lines.append(f"           at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}), {pair.distance() * dbu:.2f} um")
    fail(f"{pairs.count()} TopMetal2 edge pairs break TM2.bR")
lines.append("")
finish()
