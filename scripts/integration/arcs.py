# ============================================================================
# arcs.py
# Hand-off model check arcs against the uncorrected model
# ============================================================================

import argparse
import re
import sys

INTERFACES = [
    ("channelizer stream", re.compile(r"^s_snap_")),
    ("projected stream", re.compile(r"^m_proj_")),
    ("AHB-Lite", re.compile(r"^h[a-z]+(\[\d+\])?$")),
    ("scan", re.compile(r"^scan_")),
    ("resets", re.compile(r"^(core|fabric)_rst_n$")),
]
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}

# The models write their arcs with five decimals
ROUNDING = 0.00001
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    pass


# ============================================================================
# Liberty reader
# ============================================================================


def tokens(text):
    position = 0
    text = text.replace("\\\n", " ")
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise LibertyError(f"unreadable text at offset {position}")
            return
        position = match.end()
        if match.group(1):
            continue
        yield next(group for group in match.groups()[1:] if group is not None)


def parse(text):
    """Groups as (kind, arguments, attributes, children)."""
    stream = list(tokens(text))
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(stream):
        word = stream[index]
        if word == "}":
            if len(stack) == 1:
                raise LibertyError("unbalanced '}'")
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(stream):
            raise LibertyError(f"statement {word} is cut short")
        if stream[index + 1] == ":":
            end = index + 2
            while end < len(stream) and stream[end] not in (";", "}"):
                end += 1
            stack[-1][2][word] = " ".join(stream[index + 2:end]).strip('"')
            index = end + (1 if end < len(stream) and stream[end] == ";" else 0)
            continue
        if stream[index + 1] != "(":
            raise LibertyError(f"unexpected {stream[index + 1]} after {word}")
        close = stream.index(")", index)
        arguments = [item.strip('"') for item in stream[index + 2:close] if item != ","]
        if close + 1 < len(stream) and stream[close + 1] == "{":
            group = (word, arguments, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            index = close + 2
        else:
            stack[-1][2].setdefault(word, []).append(arguments)
            index = close + 1
            if index < len(stream) and stream[index] == ";":
                index += 1
    if len(stack) != 1:
        raise LibertyError("a group is not closed")
    return root


def pins(group):
    for child in group[3]:
        if child[0] == "pin":
            yield child
        elif child[0] in ("library", "cell", "bus", "bundle"):
            yield from pins(child)


def check_arcs(path):
    """{(pin, clock, check, transition): value} of the setup and hold arcs."""
    found = {}
    for pin in pins(parse(open(path).read())):
        name = pin[1][0]
        for timing in (child for child in pin[3] if child[0] == "timing"):
            check = CHECKS.get(timing[2].get("timing_type"))
            if check is None:
                continue
            clock = timing[2].get("related_pin")
            if not clock:
                raise LibertyError(f"{check} arc of {name} has no related pin")
            for table in timing[3]:
                transition = table[0].replace("_constraint", "")
                values = table[2].get("values")
                if transition not in ("rise", "fall") or not values or len(values[0]) != 1:
                    raise LibertyError(f"{check} arc of {name} has a table {table[0]}({','.join(table[1])})")
                found[(name, clock, check, transition)] = float(values[0][0])
    return found


# ============================================================================
# Comparison
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--uncorrected", required=True, help="model as write_timing_model gives it")
    parser.add_argument("--handoff", required=True, help="hand-off model of the same corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        raw = check_arcs(args.uncorrected)
        handoff = check_arcs(args.handoff)
    except (OSError, LibertyError, ValueError) as error:
        raw, handoff = {}, {}
        failures.append(f"a model can't be read: {error}")
    if not failures and not raw:
        failures.append(f"no setup or hold arc in {args.uncorrected}")
    for key in sorted(set(raw) ^ set(handoff))[:10]:
        failures.append(f"arc {' '.join(key)} is in one model only")

    lines.append(f"Check arcs of the hand-off model against the uncorrected model, {args.corner} corner, in ns")
    lines.append("")
    lines.append(f"{'Interface':<19} {'Check':<6} {'Arcs':>5} {'Largest raise':>14}  {'Smallest raise':>14}  Pin of the largest")
    common = set(raw) & set(handoff)
    placed = set()
    for interface, pattern in INTERFACES:
        for check in ("setup", "hold"):
            keys = [key for key in common if key[2] == check and pattern.search(key[0])]
            placed.update(keys)
            if not keys:
                continue
            raises = sorted((handoff[key] - raw[key], key) for key in keys)
            largest, key = raises[-1]
            lines.append(f"{interface:<19} {check:<6} {len(keys):5d} {largest:14.3f}  {raises[0][0]:14.3f}  "
                         f"{key[0]} ({key[3]}, {key[1]})")
    for key in sorted(common - placed)[:10]:
        failures.append(f"arc of {key[0]} belongs to no interface")
    lowered = sorted((handoff[key] - raw[key], key) for key in common if handoff[key] - raw[key] < -ROUNDING)
    for value, key in lowered[:10]:
        failures.append(f"{key[2]} arc of {key[0]} ({key[3]}, {key[1]}) is {-value:.5f} ns below the uncorrected one")
    lines.append("")
    lines.append("A raise is the hand-off arc less the uncorrected one, so a positive raise is")
    lines.append("the optimism that the uncorrected arc would have had. The resets' arcs come")
    lines.append("from their maximum delay bound, which the hand-off model counts without the")
    lines.append("clock's latency, so their raise is not on-chip variation.")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"arcs {'FAIL' if failures else 'PASS'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(1 if failures else 0)


main()
