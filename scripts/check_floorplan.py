# ============================================================================
# check_floorplan.py
# Placed design and flow settings against floorplan targets
# ============================================================================

import argparse
import os
import re
import sys

import odb

UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CORE_CHAINS = 7

# Macro plan: wrapper instance, orientation, region
MACROS = {
    "snap_ram0": ("R0", "north-west"),
    "snap_ram1": ("MX", "north-west"),
    "snap_ram2": ("R0", "north-west"),
    "snap_ram3": ("MX", "north-west"),
    "cov_ram0": ("R0", "north-west"),
    "cov_ram1": ("R0", "north-west"),
    "proj_ram": ("R0", "south-east"),
}

# Port edge by interface
EDGES = [
    (re.compile(r"^s_snap_"), "notch"),
    (re.compile(r"^m_proj_"), "south"),
    (re.compile(r"^h[a-z]+$"), "west"),
    (re.compile(r"^(core_clk|fabric_clk|core_rst_n|fabric_rst_n)$"), "west"),
    (re.compile(r"^scan_(mode|en|in|out)$"), "west"),
]

failures = []
lines = []


def fail(text):
    failures.append(text)
    lines.append("FAIL " + text)


def note(text):
    lines.append("     " + text)


def port_edge(name):
    base = name.split("[")[0]
    for pattern, edge in EDGES:
        if pattern.match(base):
            return edge
    return None


def read_config(path):
    """Exported variables of a make file, continuation lines joined.

    An included file is taken from the same folder by its file name, and
    later assignments replace earlier ones, as in make.
    """
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        include = re.match(r"^\s*include\s+.*?([\w.]+\.mk)\s*$", line)
        if include:
            settings.update(read_config(os.path.join(os.path.dirname(path), include.group(1))))
            continue
        match = re.match(r"^\s*export\s+(\w+)\s*\??:?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# ============================================================================
# Settings
# ============================================================================


def check_settings(settings):
    lines.append("Flow settings")

    value = float(settings.get("FLOORPLAN_UTILIZATION", "nan"))
    if value != UTILIZATION:
        fail(f"FLOORPLAN_UTILIZATION is {value}, target {UTILIZATION}")
    else:
        note(f"FLOORPLAN_UTILIZATION {value}")

    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    if top != "Metal5" or bottom not in SIGNAL_LAYERS:
        fail(f"signal layers {bottom} to {top}, target Metal1 to Metal5")
    else:
        note(f"signal layers {bottom} to {top}")

    for variable, edge in [("PINS_NOTCH", "notch"), ("PINS_SOUTH", "south"), ("PINS_WEST", "west")]:
        for name in settings.get(variable, "").split():
            wanted = port_edge(name)
            if wanted != edge:
                fail(f"{variable} lists {name}, whose interface belongs on the {wanted} edge")
    note("pin lists checked against the interface edges")


# ============================================================================
# Floorplan
# ============================================================================


def outline(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = die.xMax(), die.yMax()
    margin_x = core.xMin() - die.xMin()
    margin_y = core.yMin() - die.yMin()
    notch = (width // 2, height // 2, width, height)
    core_notch = (notch[0] - margin_x, notch[1] - margin_y, width, height)
    return die, core, notch, core_notch


def check_floorplan(block):
    dbu = block.getDbUnitsPerMicron()
    die, core, notch, core_notch = outline(block)
    lines.append("")
    lines.append("Floorplan")
    note(f"die {die.xMax() / dbu:.2f} x {die.yMax() / dbu:.2f} um, notch from "
         f"({notch[0] / dbu:.2f}, {notch[1] / dbu:.2f})")

    core_area = (core.dx() * core.dy() - (core_notch[2] - core_notch[0] - (die.xMax() - core.xMax()))
                 * (core_notch[3] - core_notch[1] - (die.yMax() - core.yMax()))) / dbu / dbu
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getType() == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    note(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core L {core_area:.0f} um2")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization over the L is {utilization:.2f}%, target {UTILIZATION}%")
    else:
        note(f"utilization over the L {utilization:.2f}%")

    rows = [row for row in block.getRows() if overlaps(box(row.getBBox()), core_notch)]
    if rows:
        fail(f"{len(rows)} rows reach into the notch")
    else:
        note("no row in the notch")

    hard = [b for b in block.getBlockages() if not b.isSoft()]
    covered = any(box(b.getBBox()) == core_notch for b in hard)
    if not covered:
        fail("no hard placement blockage over the notch")
    else:
        note("hard placement blockage over the notch")

    blocked = set()
    for obstruction in block.getObstructions():
        if box(obstruction.getBBox()) == notch:
            blocked.add(obstruction.getBBox().getTechLayer().getName())
    routing = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    missing = [name for name in routing if name not in blocked]
    if missing:
        fail(f"notch not obstructed on {', '.join(missing)}")
    else:
        note(f"notch obstructed on all {len(routing)} routing layers")


# ============================================================================
# Placed design
# ============================================================================


def macro_region(inst_box, notch):
    x_mid, y_mid = notch[0], notch[1]
    if inst_box[0] < x_mid and inst_box[1] >= y_mid - (notch[3] - y_mid) // 4 and inst_box[2] <= x_mid:
        return "north-west"
    if inst_box[0] >= x_mid - (notch[2] - x_mid) // 4 and inst_box[3] <= y_mid:
        return "south-east"
    return "corner"


def check_macros(block):
    dbu = block.getDbUnitsPerMicron()
    die, core, notch, core_notch = outline(block)
    lines.append("")
    lines.append("Macros")
    rows = [box(row.getBBox()) for row in block.getRows()]
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() != "BLOCK":
            continue
        name = inst.getName()
        wrapper = re.split(r"[./]", name)[0]
        found[wrapper] = inst
        orient = inst.getOrient()
        inst_box = box(inst.getBBox())
        if wrapper not in MACROS:
            fail(f"macro {name} is not in the plan")
            continue
        wanted_orient, wanted_region = MACROS[wrapper]
        if orient != wanted_orient:
            fail(f"{name} is {orient}, plan {wanted_orient}")
        region = macro_region(inst_box, notch)
        if region != wanted_region:
            fail(f"{name} lies in the {region}, plan {wanted_region}")

        # Pins are on the bottom edge at R0 and the top edge at MX. Rows of
        # logic must start within two row heights beyond that edge.
        reach = 2 * 3780 * dbu // 1000
        if orient == "R0":
            face = (inst_box[0], inst_box[1] - reach, inst_box[2], inst_box[1])
        else:
            face = (inst_box[0], inst_box[3], inst_box[2], inst_box[3] + reach)
        if not any(overlaps(face, row) for row in rows):
            fail(f"{name} ({orient}) has no rows in front of its pin edge")
        else:
            side = "down" if orient == "R0" else "up"
            note(f"{name:<22} {orient:<3} {region:<11} pins face {side} onto rows")
    for wrapper in MACROS:
        if wrapper not in found:
            fail(f"macro under {wrapper} is missing")


def check_cells_and_wires(block, legalized):
    die, core, notch, core_notch = outline(block)
    lines.append("")
    lines.append("Keep-outs and layers")

    # Only legal positions are held to the keep-out. Global placement and
    # its timing repair leave cells overlapping, and port and repair buffers
    # can sit in the notch until detailed placement moves them.
    inside = [inst.getName() for inst in block.getInsts() if overlaps(box(inst.getBBox()), core_notch)]
    if not legalized:
        note(f"{len(inside)} instances in the notch or its margin before legalization, not judged")
    elif inside:
        fail(f"{len(inside)} instances in the notch, such as {inside[0]}")
    else:
        note("no instance in the notch")

    notch_shapes = 0
    top_shapes = 0
    high_signal = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(box(shape), notch):
                    notch_shapes += 1
                layers = []
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = [via.getTopLayer().getName(), via.getBottomLayer().getName()]
                else:
                    layers = [shape.getTechLayer().getName()]
                if "TopMetal2" in layers or "TopVia2" in layers:
                    top_shapes += 1
        wire = net.getWire()
        if wire is not None and not net.getSigType() in ("POWER", "GROUND"):
            for shape in wire.getGeometry():
                if overlaps(box(shape), notch):
                    notch_shapes += 1
                layer = shape.getTechLayer().getName() if not shape.isVia() else None
                if layer is not None and layer not in SIGNAL_LAYERS:
                    high_signal += 1
    if notch_shapes:
        fail(f"{notch_shapes} wire or grid shapes in the notch")
    else:
        note("no wire or grid shape in the notch")
    if top_shapes:
        fail(f"{top_shapes} shapes on TopMetal2")
    else:
        note("nothing on TopMetal2, so the TM2.bR spacing rule holds by construction")
    if high_signal:
        fail(f"{high_signal} signal wires above Metal5")
    else:
        note("signal wiring on Metal1 to Metal5 only")


def check_pins(block):
    dbu = block.getDbUnitsPerMicron()
    die, core, notch, core_notch = outline(block)
    lines.append("")
    lines.append("Pins")
    counts = {}
    tolerance = 2 * dbu
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer().getName()
                pin_box = box(shape)
                if supply:
                    if layer != SUPPLY_PIN_LAYER:
                        fail(f"supply pin {name} on {layer}")
                    continue
                if layer not in SIGNAL_LAYERS:
                    fail(f"pin {name} on {layer}")
                wanted = port_edge(name)
                if wanted == "west":
                    ok = pin_box[0] <= die.xMin() + tolerance and pin_box[3] <= notch[1]
                elif wanted == "south":
                    ok = pin_box[1] <= die.yMin() + tolerance and pin_box[2] <= notch[0]
                elif wanted == "notch":
                    ok = (abs(pin_box[2] - notch[0]) <= tolerance and pin_box[1] >= notch[1]
                          and pin_box[3] <= notch[3])
                else:
                    ok = False
                if not ok:
                    fail(f"pin {name} at ({pin_box[0] / dbu:.2f}, {pin_box[1] / dbu:.2f}) "
                         f"is not on the {wanted} edge")
                counts[wanted] = counts.get(wanted, 0) + 1
    note(", ".join(f"{count} on the {edge} edge" for edge, count in sorted(counts.items())))


# ============================================================================
# Scan chains
# ============================================================================


def clock_root(iterm):
    """Port that clocks a pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = None
        for candidate in net.getITerms():
            if candidate.isOutputSignal():
                driver = candidate
        if driver is None:
            return None
        inst = driver.getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")


def through_buffers(net):
    """Sink pins and ports of a net, looking through repair and hold buffers."""
    pins = []
    ports = list(net.getBTerms())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if BUFFER.match(inst.getMaster().getName()):
            output = [it for it in inst.getITerms() if it.isOutputSignal()]
            if output and output[0].getNet() is not None:
                more_pins, more_ports = through_buffers(output[0].getNet())
                pins += more_pins
                ports += more_ports
        else:
            pins.append(iterm)
    return pins, ports


def check_chains(block):
    lines.append("")
    lines.append("Scan chains")
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("sg13g2_sdf")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sg13g2_df", inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flops without scan, such as {plain[0]}")

    visited = set()
    lengths = []
    for chain in range(CORE_CHAINS + 1):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None:
            fail(f"chain {chain} has no scan ports")
            lengths.append(0)
            continue
        net = scan_in.getNet()
        length = 0
        clocks = set()
        last = None
        while net is not None and scan_out not in through_buffers(net)[1]:
            following = [it for it in through_buffers(net)[0] if it.getMTerm().getName() == "SCD"
                         and it.getInst().getName() in flops]
            if len(following) != 1:
                break
            last = following[0].getInst()
            if last.getName() in visited:
                fail(f"chain {chain} loops at {last.getName()}")
                break
            visited.add(last.getName())
            clocks.add(clock_root(last.findITerm("CLK")))
            length += 1
            net = last.findITerm("Q").getNet()
        if net is None or scan_out not in through_buffers(net)[1]:
            fail(f"chain {chain} does not reach scan_out[{chain}] ({length} flops traced)")
        wanted = "fabric_clk" if chain == CORE_CHAINS else "core_clk"
        if clocks != {wanted}:
            fail(f"chain {chain} holds flops of {sorted(str(c) for c in clocks)}, plan {wanted}")
        if last is not None:
            sinks = through_buffers(last.findITerm("Q").getNet())[0]
            if len(sinks) == 1 and sinks[0].getMTerm().getName() == "D":
                fail(f"chain {chain} ends on {last.getName()}, the first stage of a synchronizer")
        lengths.append(length)
        note(f"chain {chain}: {length} flops on {wanted}")

    missing = [name for name in flops if name not in visited]
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    core = lengths[:CORE_CHAINS]
    if core and max(core) - min(core) > 2:
        fail(f"core chains are unbalanced, {min(core)} to {max(core)} flops")


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--placed", required=True, help="database after placement")
    parser.add_argument("--report", required=True)
    parser.add_argument("--legalized", action="store_true", help="the placed database is legalized")
    args = parser.parse_args()

    check_settings(read_config(args.config))

    floorplan = odb.read_db(odb.dbDatabase.create(), args.floorplan)
    check_floorplan(floorplan.getChip().getBlock())

    placed = odb.read_db(odb.dbDatabase.create(), args.placed)
    block = placed.getChip().getBlock()
    check_macros(block)
    check_cells_and_wires(block, args.legalized)
    check_pins(block)
    check_chains(block)

    verdict = "FAIL" if failures else "PASS"
    lines.append("")
    lines.append(f"check_floorplan {verdict}: {len(failures)} failures")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


main()
