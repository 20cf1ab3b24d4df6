# ============================================================================
# check_views_lib.py
# Liberty model's pins and arcs against the netlist
# ============================================================================

import argparse
import re
import sys
import tomllib

failures = []
lines = []


class LibertyError(Exception):
    pass


def fail(text):
    failures.append(text)
    lines.append("FAIL " + text)


def note(text):
    lines.append("     " + text)


# ============================================================================
# Readers
# ============================================================================


def read_liberty(path):
    """Cells of a Liberty file: {cell: {pin: {"direction", "clock", "arcs", "pg"}}}."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    cells = {}
    stack = []
    position = 0
    statement = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "{":
            if len(statement) < 3 or statement[1] != "(" or statement[-1] != ")":
                raise LibertyError(f"group without a header near {' '.join(statement[:4])}")
            kind = statement[0]
            name = "".join(statement[2:-1]).strip('"')
            stack.append([kind, name, {}])
            statement = []
            if kind == "cell":
                cells[name] = {}
            elif kind in ("pin", "pg_pin") and any(group[0] == "cell" for group in stack[:-1]):
                cell = next(group[1] for group in stack if group[0] == "cell")
                cells[cell][name] = {"direction": None, "clock": False, "arcs": [], "pg": kind == "pg_pin"}
        elif token == "}":
            if not stack:
                raise LibertyError("unbalanced '}'")
            kind, name, attributes = stack.pop()
            if kind == "timing":
                pin_group = next((group for group in reversed(stack) if group[0] in ("pin", "bus")), None)
                cell = next((group[1] for group in stack if group[0] == "cell"), None)
                if pin_group and cell and pin_group[0] == "pin":
                    cells[cell][pin_group[1]]["arcs"].append(
                        (attributes.get("related_pin", "").strip('"'), attributes.get("timing_type", "combinational")))
            statement = []
        elif token == ";":
            if len(statement) >= 3 and statement[1] == ":" and stack:
                key, value = statement[0], " ".join(statement[2:])
                stack[-1][2][key] = value
                if stack[-1][0] == "pin" and key in ("direction", "clock"):
                    cell = next(group[1] for group in stack if group[0] == "cell")
                    pin = cells[cell][stack[-1][1]]
                    if key == "direction":
                        pin["direction"] = value
                    else:
                        pin["clock"] = value == "true"
            statement = []
        else:
            statement.append(token)
    if stack:
        raise LibertyError(f"{stack[-1][0]} {stack[-1][1]} is not closed")
    return cells


def netlist_ports(path, design):
    """Port bits of the design's module: {name: direction}."""
    text = open(path).read()
    header = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise LibertyError(f"no module {design} in {path}")
    body = text[header.end():]
    bits = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M):
        if width:
            high, low = (int(value) for value in width.strip()[1:-1].split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits


def constraint_facts(path):
    """Clock ports, ports held by case analysis and ports whose hold is cut."""
    text = open(path).read()
    clocks = set(re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?(\w+)\}?\]", text))
    constant = set(re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?(\w+)\}?\]", text))
    port_sets = {name: value.split() for name, value in
                 re.findall(r"set\s+(\w+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", text)}
    released = set()
    for variable in re.findall(r"set_false_path\s+-hold\s+-from\s+\$(\w+)", text):
        released |= set(port_sets.get(variable, []))
    return clocks, constant, released


# ============================================================================
# Checks
# ============================================================================


def check(cell, bits, clocks, constant, released, unread, constant_outputs):
    lines.append("")
    lines.append("Pins")
    signal_pins = {name: pin for name, pin in cell.items() if not pin["pg"]}
    for name in sorted(set(bits) - set(signal_pins)):
        fail(f"port {name} of the netlist has no pin in the model")
    for name in sorted(set(signal_pins) - set(bits)):
        fail(f"pin {name} of the model is no port of the netlist")
    for name in sorted(set(bits) & set(signal_pins)):
        if signal_pins[name]["direction"] != bits[name]:
            fail(f"pin {name} is {signal_pins[name]['direction']} in the model and {bits[name]} in the netlist")
    supplies = sorted(name for name, pin in cell.items() if pin["pg"])
    if supplies != ["VDD", "VSS"]:
        fail(f"supply pins {', '.join(supplies) or 'none'}, where VDD and VSS are wanted")
    if not failures:
        note(f"{len(bits)} ports of the netlist, each a pin of the model with its direction; "
             f"pg_pins {', '.join(supplies)}")

    lines.append("")
    lines.append("Arcs")
    counts = {"clock": 0, "input": 0, "reset": 0, "output": 0, "none": 0}
    for name, direction in sorted(bits.items()):
        pin = signal_pins.get(name)
        if pin is None:
            continue
        kinds = {(related, kind) for related, kind in pin["arcs"]}
        base = name.split("[")[0]
        if name in clocks:
            if not pin["clock"] or {kind for _, kind in kinds} != {"min_clock_tree_path", "max_clock_tree_path"}:
                fail(f"clock {name} lacks 'clock : true' or its clock tree arcs")
            counts["clock"] += 1
        elif name in constant or name in unread or base in unread or name in constant_outputs:
            if kinds:
                fail(f"{name} is held constant or unused, yet has arcs {sorted(kinds)}")
            counts["none"] += 1
        elif direction == "input":
            setup = {related for related, kind in kinds if kind == "setup_rising"}
            hold = {related for related, kind in kinds if kind == "hold_rising"}
            if not setup:
                fail(f"input {name} has no setup arc")
            if name in released:
                if hold:
                    fail(f"input {name} has a hold arc, but its hold is cut")
                counts["reset"] += 1
            else:
                if setup != hold:
                    fail(f"input {name} has setup arcs to {sorted(setup)} but hold arcs to {sorted(hold)}")
                counts["input"] += 1
        else:
            if not any(kind == "rising_edge" for _, kind in kinds):
                fail(f"output {name} has no clock-to-output arc")
            counts["output"] += 1
    note(f"{counts['clock']} clocks with clock tree arcs, {counts['input']} inputs with setup and hold arcs, "
         f"{counts['reset']} bounded inputs with setup arcs only, {counts['output']} outputs with "
         f"clock-to-output arcs, {counts['none']} constant or unused ports without arcs")


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="hand-off constraints that the model was written from")
    parser.add_argument("--config", required=True, help="sign-off configuration with the lists of unused ports")
    parser.add_argument("--report")
    parser.add_argument("--design", default="goshenite", help="level, which names the cell and the module")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        bits = netlist_ports(args.netlist, args.design)
        clocks, constant, released = constraint_facts(args.sdc)
        config = tomllib.load(open(args.config, "rb"))
    except (OSError, LibertyError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"check_views_lib FAIL: can't read the inputs: {error}")
        sys.exit(2)
    if list(cells) != [args.design]:
        print(f"check_views_lib FAIL: {args.lib} holds cells {list(cells)}, not {args.design} alone")
        sys.exit(2)
    allowed = {entry["what"]: set(entry["names"]) for entry in config.get("allow", [])}
    unread = allowed.get("unread_input", set())
    constant_outputs = allowed.get("constant_output", set())

    lines.append(f"Liberty {args.lib}, cell {args.design}, against {args.netlist}")
    note(f"clocks {', '.join(sorted(clocks))}; held by case analysis {', '.join(sorted(constant))}; "
         f"hold cut {', '.join(sorted(released))}")
    note(f"unread inputs and constant outputs from the [[allow]] lists of {args.config}")
    check(cells[args.design], bits, clocks, constant, released, unread, constant_outputs)

    verdict = "FAIL" if failures else "PASS"
    lines.append("")
    lines.append(f"check_views_lib {verdict}: {len(failures)} failures")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


main()
