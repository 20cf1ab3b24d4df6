# ============================================================================
# report.py
# Integration report from the figures of each step
# ============================================================================

import argparse
import os
import re
import sys
import tomllib

TITLES = {
    "lef": "Outline, pins and supply straps (hand-off LEF)",
    "layout": "Cell outlines, notch, pin edges and port cells (final database)",
    "netlist": "Port cells (hand-off netlist)",
    "gds": "Metal density, edge distances, notch and TopMetal2 (final GDS)",
    "clocks": "Insertion delay and the port driver",
    "arcs": "Check arcs without the on-chip variation correction",
    "spef": "Hand-off parasitics against sign-off's",
}


def read_ports(path):
    """{port: "direction class"} from a port list of layout.tcl."""
    ports = {}
    for line in open(path):
        words = line.split(None, 2)
        if len(words) != 3:
            raise ValueError(f"line not read: {line.strip()}")
        ports[words[0]] = f"{words[1]} {words[2].strip()}"
    return ports


def listed(config, what):
    """Ports of the sign-off configuration's allow list for one kind."""
    names = []
    for entry in config.get("allow", []):
        if entry.get("what") == what:
            names += entry.get("names", [])
    return names


def matches(port, names):
    return any(port == name or re.sub(r"\[\d+\]$", "", port) == name for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the steps' reports and logs")
    parser.add_argument("--parts", required=True, help="steps in report order")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--inputs", required=True, help="files that the steps read")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    sections = []

    # Steps
    for number, part in enumerate(args.parts.split(), 1):
        status_file = os.path.join(args.work, f"{part}.status")
        report_file = os.path.join(args.work, f"{part}.rpt")
        log_file = os.path.join(args.work, f"{part}.log")
        kind, _, corner = part.partition("_")
        title = TITLES.get(kind, part) + (f", {corner} corner" if corner else "")
        rule = "=" * 78
        body = []
        status = open(status_file).read().strip() if os.path.isfile(status_file) else ""
        text = open(report_file).read().rstrip("\n") if os.path.isfile(report_file) else ""
        verdict = text.splitlines()[-1] if text else ""
        failed = verdict.startswith(f"{kind} FAIL")
        if not status:
            failures.append(f"{part}: the step did not run")
        elif status == "124":
            failures.append(f"{part}: timed out (log {log_file})")
        elif not text:
            failures.append(f"{part}: exit {status} and no report (log {log_file})")
        elif not re.match(rf"^{kind} (PASS|FAIL)", verdict):
            failures.append(f"{part}: the report ends without a verdict (log {log_file})")
        elif failed:
            failures += [f"{part}: {line[5:]}" for line in text.splitlines() if line.startswith("FAIL ")] or \
                        [f"{part}: {verdict}"]
            if status == "0":
                failures.append(f"{part}: the report fails but the step ended with exit 0")
        elif status != "0":
            failures.append(f"{part}: exit {status} after a passing report (log {log_file})")
        body.append(text or "(no report)")
        sections.append(f"{rule}\n{number}. {title}\n{rule}\n\n" + "\n".join(body) + "\n")

    # Port cells of the database against the netlist and the configuration
    lines = []
    try:
        database = read_ports(os.path.join(args.work, "layout.ports"))
        netlist = read_ports(os.path.join(args.work, "netlist.ports"))
        config = tomllib.load(open(args.config, "rb"))
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        failures.append(f"ports: {error}")
        database, netlist, config = {}, {}, {}
    if database or netlist:
        differ = sorted(port for port in set(database) | set(netlist) if database.get(port) != netlist.get(port))
        lines.append(f"Signal ports in the database {len(database)}, in the netlist {len(netlist)}, "
                     f"classed differently {len(differ)}")
        for port in differ[:10]:
            failures.append(f"ports: {port} is '{database.get(port)}' in the database and "
                            f"'{netlist.get(port)}' in the netlist")
        unread = sorted(port for port, kind in netlist.items() if kind.startswith("input unread"))
        tied = sorted(port for port, kind in netlist.items() if kind.startswith("output tie "))
        for what, found, text in (("unread_input", unread, "unread inputs"), ("constant_output", tied, "tie-driven outputs")):
            names = listed(config, what)
            extra = [port for port in found if not matches(port, names)]
            missing = [name for name in names if not any(matches(port, [name]) for port in found)]
            lines.append(f"Netlist {text}: {len(found)}, as the sign-off configuration lists them: "
                         f"{'yes' if not extra and not missing else 'no'}")
            lines.append(f"  {' '.join(found)}")
            if extra:
                failures.append(f"ports: {', '.join(extra)} not listed as {what} in {args.config}")
            if missing:
                failures.append(f"ports: {', '.join(missing)} listed as {what} but not found in the netlist")
    rule = "=" * 78
    sections.append(f"{rule}\n{len(sections) + 1}. Unread inputs and constant outputs\n{rule}\n\n" + "\n".join(lines) + "\n\n")

    head = ["Integration figures of the final layout", "", "Inputs:"]
    head += [f"  {path}" for path in args.inputs.split()]
    head += ["", "Not read here: the hand-off LEF against those of earlier runs, which are not",
             "inputs of this build.", ""]
    tail = [f"{'=' * 78}", ""]
    for failure in failures:
        tail.append(f"FAIL {failure}")
    tail.append(f"final-integration {'FAIL' if failures else 'PASS'}: {len(failures)} failures")
    with open(args.report, "w") as report:
        report.write("\n".join(head) + "\n" + "\n".join(sections) + "\n".join(tail) + "\n")
    print("\n".join(tail))
    sys.exit(1 if failures else 0)


main()
