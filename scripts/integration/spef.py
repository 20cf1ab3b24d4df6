# ============================================================================
# spef.py
# Hand-off parasitics against sign-off's, net by net
# ============================================================================

import argparse
import decimal
import sys

UNITS = {"C": {"FF": 1e-3, "PF": 1.0}, "R": {"OHM": 1.0, "KOHM": 1e3}}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}


class SpefError(Exception):
    pass


def step(text):
    """Value of one unit in the last digit written, none for a zero."""
    value = decimal.Decimal(text)
    return 0.0 if value.is_zero() else 10.0 ** value.as_tuple().exponent


def read(path):
    """Ports and {net: {"total", "conn", "cap", "res"}}, values as (value, step) in pF and ohm."""
    names = {}
    nets = {}
    ports = []
    scale = {}
    net = None
    section = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            try:
                if keyword in ("*C_UNIT", "*R_UNIT"):
                    scale[keyword[1]] = float(words[1]) * UNITS[keyword[1]][words[2].upper()]
                elif keyword in HEADER and net is None:
                    section = None
                elif keyword in ("*NAME_MAP", "*PORTS") and net is None:
                    section = keyword[1:].lower()
                elif keyword == "*D_NET":
                    if net is not None:
                        raise SpefError("*D_NET inside another net")
                    name = names.get(words[1], words[1])
                    net = nets[name] = {"total": (float(words[2]) * scale["C"], step(words[2]) * scale["C"]),
                                        "conn": [], "cap": [], "res": []}
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        raise SpefError(f"{keyword} outside a net")
                    section = keyword[1:].lower()
                elif keyword == "*END":
                    net = None
                    section = None
                elif section == "name_map" and keyword.startswith("*") and len(words) == 2:
                    names[keyword] = words[1]
                elif section == "ports" and len(words) >= 2:
                    ports.append(" ".join([node(words[0], names)] + words[1:]))
                elif section == "conn" and keyword in ("*I", "*P"):
                    net["conn"].append(" ".join([node(words[1], names)] + words[2:]))
                elif section in ("cap", "res") and keyword.isdigit():
                    unit = scale["C" if section == "cap" else "R"]
                    nodes = tuple(node(word, names) for word in words[1:-1])
                    net[section].append((nodes, float(words[-1]) * unit, step(words[-1]) * unit))
                else:
                    raise SpefError(f"line not read: {line.strip()[:60]}")
            except (SpefError, KeyError, IndexError, ValueError, decimal.InvalidOperation) as error:
                raise SpefError(f"{path}:{number}: {error}") from None
    if net is not None:
        raise SpefError(f"{path}: the last net has no *END")
    return ports, nets


def node(word, names):
    head, colon, tail = word.partition(":")
    return names.get(head, head) + colon + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF of the same corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"Parasitics of the {args.corner} corner", f"  hand-off  {args.views}", f"  sign-off  {args.signoff}", ""]
    failures = []
    try:
        views_ports, views = read(args.views)
        signoff_ports, signoff = read(args.signoff)
    except (OSError, SpefError) as error:
        views_ports, views, signoff_ports, signoff = [], {}, [], {}
        failures.append(f"a SPEF can't be read: {error}")
    if views_ports != signoff_ports:
        failures.append("the port lists differ")

    common = set(views) & set(signoff)
    structure = 0
    beyond = 0
    compared = 0
    largest = {"total": (0.0, ""), "cap": (0.0, ""), "res": (0.0, "")}
    for name in sorted(common):
        left, right = views[name], signoff[name]
        if left["conn"] != right["conn"] or [item[0] for item in left["cap"]] != [item[0] for item in right["cap"]] \
                or [item[0] for item in left["res"]] != [item[0] for item in right["res"]]:
            structure += 1
            continue
        pairs = [("total", left["total"], right["total"])]
        pairs += [("cap", a[1:], b[1:]) for a, b in zip(left["cap"], right["cap"])]
        pairs += [("res", a[1:], b[1:]) for a, b in zip(left["res"], right["res"])]
        for kind, (value, value_step), (other, other_step) in pairs:
            compared += 1
            difference = abs(value - other)
            if difference > max(value_step, other_step) * (1 + 1e-9):
                beyond += 1
            relative = difference / max(abs(value), abs(other), 1e-30)
            if relative > largest[kind][0]:
                largest[kind] = (relative, name)

    counts = [("Ports in the hand-off SPEF", len(views_ports)),
              ("Nets in the hand-off SPEF", len(views)),
              ("Nets in sign-off's SPEF", len(signoff)),
              ("Nets in one of them only", len(set(views) ^ set(signoff))),
              ("Nets with other pins or nodes", structure),
              ("Values compared", compared),
              ("Values apart by more than the rounding", beyond)]
    for label, count in counts:
        lines.append(f"{label:<40} {count:>10}")
    lines.append("")
    for kind, text in (("total", "net totals"), ("cap", "capacitors"), ("res", "resistors")):
        relative, name = largest[kind]
        lines.append(f"Largest relative difference of the {text:<11} {relative:9.2e}  {name or '-'}")
    lines.append("")
    lines.append("Two values agree when they differ by no more than one unit of the last digit")
    lines.append("written in either file, after each file's unit is applied.")
    lines.append("")

    if not common:
        failures.append("no net to compare")
    if set(views) ^ set(signoff):
        failures.append(f"{len(set(views) ^ set(signoff))} nets are in one SPEF only")
    if structure:
        failures.append(f"{structure} nets differ in pins or nodes")
    if beyond:
        failures.append(f"{beyond} values differ by more than the rounding")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"spef {'FAIL' if failures else 'PASS'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(1 if failures else 0)


main()
