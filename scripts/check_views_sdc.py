# ============================================================================
# check_views_sdc.py
# Hand-off constraints read alone in OpenSTA
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

LIBRARIES = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "_slow_1p08V_125C.lib"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "_fast_1p32V_m55C.lib"),
}
HELPER = "/opt/signoff/sdc.tcl"
# The hand-off rounds the mean arrival to 1 ps, and OpenSTA on the netlist
# measures it about 1 ps apart from openroad on the database.
TOLERANCE_NS = 0.005

# Port groups of the budget table, by interface
GROUPS = [
    ("channelizer stream", re.compile(r"^s_snap_")),
    ("projected stream", re.compile(r"^m_proj_")),
    ("AHB-Lite", re.compile(r"^h[a-z]+(\[\d+\])?$")),
    ("scan", re.compile(r"^scan_")),
    ("resets", re.compile(r"_rst_n$")),
]

failures = []
lines = []


def fail(text):
    failures.append(text)
    lines.append("FAIL " + text)


def note(text):
    lines.append("     " + text)


# ============================================================================
# OpenSTA sessions
# ============================================================================


def tcl_word(path):
    return "{" + os.path.abspath(path) + "}"


def read_design(args, spef):
    """Tcl that reads the corner's Liberty, the netlist and, if given, a SPEF."""
    cell_library, sram_suffix = LIBRARIES[args.corner]
    netlist = os.path.join(args.views, f"{args.design}.v")
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\S+)\s", open(netlist).read(), re.M)))
    script = ['puts "@@ liberty"',
              f"read_liberty {tcl_word(os.path.join(args.platform, 'lib', cell_library))}"]
    script += [f"read_liberty {tcl_word(os.path.join(args.sram_libs, macro + sram_suffix))}" for macro in macros]
    script += ['puts "@@ netlist"', f"read_verilog {tcl_word(netlist)}", f"link_design {args.design}"]
    if spef:
        script += ['puts "@@ spef"', f"read_spef {tcl_word(spef)}",
                   'puts "@@ annotation"', "report_parasitic_annotation"]
    return script, macros


def run_session(args, name, script):
    """Runs one sta session and returns its log, or None if it did not finish."""
    path = os.path.join(args.work, name + ".tcl")
    log = os.path.join(args.work, name + ".log")
    with open(path, "w") as handle:
        handle.write("\n".join(script + ['puts "@@ done"']) + "\n")
    command = ["sta", "-no_splash", "-exit", "-threads", str(args.threads), path]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail(f"{name}: sta is not installed")
        return None
    except subprocess.TimeoutExpired:
        fail(f"{name}: sta did not finish in {args.timeout} s")
        return None
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or "@@ done" not in result.stdout:
        tail = result.stdout.strip().splitlines()[-3:]
        fail(f"{name}: sta stopped (exit {result.returncode}): {' | '.join(tail)}")
        return None
    return result.stdout


def sections(log):
    """Log lines by the @@ marker above them."""
    found = collections.OrderedDict()
    current = "start"
    for line in log.splitlines():
        if line.startswith("@@ "):
            current = line[3:].strip()
            found.setdefault(current, [])
        else:
            found.setdefault(current, []).append(line)
    return found


# ============================================================================
# Constraints as the timer holds them
# ============================================================================


def commands(path):
    """Commands of a write_sdc file, with continuation lines joined."""
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    return [line.strip() for line in text.splitlines()
            if line.strip() and not line.startswith("#") and not line.startswith("current_design")]


def port_delays(found):
    """Port delays by (command, port, clock, clock edge, transition, side)."""
    delays = {}
    others = []
    for command in found:
        words = command.split()
        if words[0] not in ("set_input_delay", "set_output_delay"):
            others.append(command)
            continue
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", command)
        port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", command)
        if not clock or not port or "-reference_pin" in command:
            raise ValueError(f"port delay not understood: {command}")
        edge = "fall" if "-clock_fall" in words else "rise"
        transitions = [t for t in ("rise", "fall") if f"-{t}" in words] or ["rise", "fall"]
        sides = [s for s in ("min", "max") if f"-{s}" in words] or ["min", "max"]
        for transition in transitions:
            for side in sides:
                key = (words[0], port.group(1), clock.group(1), edge, transition, side)
                delays[key] = float(words[1])
    return delays, others


def bounded_ports(others):
    """Ports that both a set_max_delay and a hold false path start from."""
    def ports_of(command):
        return set(re.findall(r"get_ports \{([^}]+)\}", command))

    bound = set()
    released = set()
    for command in others:
        if command.startswith("set_max_delay") and "-from" in command:
            bound |= ports_of(command)
        if command.startswith("set_false_path") and "-hold" in command and "-from" in command:
            released |= ports_of(command)
    return bound & released


# ============================================================================
# Checks
# ============================================================================


def check_reading(log):
    lines.append("")
    lines.append("Reading alone")
    found = sections(log)
    for section in ("liberty", "netlist", "spef", "annotation", "sdc", "check_setup", "written", "mean"):
        if section not in found:
            fail(f"the session never reached '{section}'")
    warned = [(section, line) for section, body in found.items() if section != "check_setup"
              for line in body if re.match(r"^(Warning|Error)\b", line)]
    for section, line in warned[:20]:
        fail(f"{section}: {line.strip()}")
    if len(warned) > 20:
        fail(f"{len(warned) - 20} more warnings")
    annotation = "\n".join(found.get("annotation", []))
    partial = re.search(r"Found (\d+) partially unannotated drivers", annotation)
    unannotated = re.search(r"Found (\d+) unannotated drivers", annotation)
    if not partial or not unannotated:
        fail("no parasitic annotation report")
    elif int(partial.group(1)):
        fail(f"{partial.group(1)} drivers are partly annotated by the SPEF")
    else:
        note(f"SPEF read: {unannotated.group(1)} drivers without parasitics, none partly annotated")
    if not warned:
        note("no warning while reading the Liberty, netlist, SPEF or constraints, so every name matched")

    report = [line for line in found.get("check_setup", []) if line.strip()]
    for line in report[:20]:
        fail(f"check_setup: {line.strip()}")
    if len(report) > 20:
        fail(f"check_setup: {len(report) - 20} more lines")
    if "check_setup" in found and not report:
        note("check_setup -verbose is clean: no unconstrained endpoint, unclocked register, missing port delay, loop or generated clock fault")

    means = {}
    for line in found.get("mean", []):
        match = re.match(r"^(\S+)\s+(-?[0-9.eE+-]+)\s*$", line.strip())
        if match:
            means[match.group(1)] = float(match.group(2))
    return means


def check_budgets(reference, handoff, means, mode):
    lines.append("")
    lines.append("Budgets against constraints/" + mode + ".sdc")
    try:
        source_delays, source_others = port_delays(reference)
        handoff_delays, handoff_others = port_delays(handoff)
    except ValueError as error:
        fail(str(error))
        return

    propagated = {clock for command in handoff_others if command.startswith("set_propagated_clock")
                  for names in re.findall(r"\{([^}]+)\}", command) for clock in names.split()}
    clocks = {re.search(r"-name (\S+)", command).group(1) for command in source_others
              if command.startswith("create_clock")}
    for clock in sorted(clocks - propagated):
        fail(f"clock {clock} is not propagated")
    for clock in sorted(clocks - set(means)):
        fail(f"no mean arrival measured for {clock}")
    if not clocks <= set(means):
        return
    note("mean arrival: " + ", ".join(f"{clock} {means[clock]:.4f} ns" for clock in sorted(clocks)))

    # Budget of each hand-off delay, counted back from the mean arrival, by
    # interface, direction, clock and side
    names = [name for name, pattern in GROUPS] + ["other ports"]
    rows = {}
    largest = 0.0
    for key, value in sorted(handoff_delays.items()):
        command, port, clock, edge, transition, side = key
        sign = -1.0 if command == "set_input_delay" else 1.0
        budget = value + sign * means[clock]
        group = next((index for index, (name, pattern) in enumerate(GROUPS) if pattern.search(port)), len(GROUPS))
        direction = "input" if command == "set_input_delay" else "output"
        if key in source_delays:
            wanted = source_delays[key]
            largest = max(largest, abs(budget - wanted))
            row = rows.setdefault((group, direction, clock, side), {"budgets": {}, "wanted": set(), "wrong": set()})
            row["budgets"][port] = budget
            row["wanted"].add(wanted)
            if abs(budget - wanted) > TOLERANCE_NS:
                row["wrong"].add(port)
        elif command == "set_input_delay" and value == 0.0 and port in bounded_ports(source_others):
            row = rows.setdefault((group, direction, clock, side), {"budgets": {}, "wanted": set(), "wrong": set()})
            row["bounded"] = row.get("bounded", set()) | {port}
        else:
            fail(f"{direction} {port} {side} on {clock}: {value:.4f} ns, where constraints/{mode}.sdc gives no delay")
    missing = {(key[0], key[1], key[5], key[2]) for key in set(source_delays) - set(handoff_delays)}
    for command, port, side, clock in sorted(missing):
        fail(f"{command} {port} {side} on {clock} is missing from the hand-off")

    note(f"{'ports':<20} {'direction':<9} {'clock':<11} {'side':<4} {'count':>5}  "
         f"{'budget from the mean (ns)':<26} constraints/{mode}.sdc")
    for (group, direction, clock, side), row in sorted(rows.items()):
        if row.get("bounded"):
            note(f"{names[group]:<20} {direction:<9} {clock:<11} {side:<4} {len(row['bounded']):>5}  "
                 f"{'0 at the port':<26} set_max_delay and hold false path only")
        if not row["budgets"]:
            continue
        values = sorted(row["budgets"].values())
        spread = f"{values[0]:.3f}" if values[-1] - values[0] < 0.0005 else f"{values[0]:.3f} to {values[-1]:.3f}"
        wanted = ", ".join(f"{value:.3f}" for value in sorted(row["wanted"]))
        note(f"{names[group]:<20} {direction:<9} {clock:<11} {side:<4} {len(values):>5}  {spread:<26} {wanted}")
        if row["wrong"]:
            shown = ", ".join(sorted(row["wrong"])[:3]) + (" and more" if len(row["wrong"]) > 3 else "")
            fail(f"{names[group]} {direction} {side} on {clock}: {len(row['wrong'])} ports off the budget "
                 f"of constraints/{mode}.sdc by over {TOLERANCE_NS * 1000:.0f} ps ({shown})")
    note(f"largest difference from the budgets of constraints/{mode}.sdc: {largest * 1000:.1f} ps "
         f"(at most {TOLERANCE_NS * 1000:.0f} ps)")

    # Everything else must be what the sign-off constraints give
    source_rest = collections.Counter(source_others)
    handoff_rest = collections.Counter(command for command in handoff_others
                                       if not command.startswith("set_propagated_clock"))
    missing = list((source_rest - handoff_rest).elements())
    extra = list((handoff_rest - source_rest).elements())
    for command in missing[:10]:
        fail(f"missing from the hand-off: {command[:160]}")
    for command in extra[:10]:
        fail(f"not in constraints/{mode}.sdc: {command[:160]}")
    if len(missing) + len(extra) > 20:
        fail(f"{len(missing) + len(extra) - 20} more commands differ")
    if not missing and not extra:
        kinds = collections.Counter(command.split()[0] for command in source_others)
        note(f"{sum(kinds.values())} other commands equal to constraints/{mode}.sdc as read: " +
             ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        for command in source_others:
            if command.split()[0] in ("set_clock_uncertainty", "set_timing_derate", "create_clock"):
                note("  " + command)


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(LIBRARIES))
    parser.add_argument("--sdc", required=True, help="hand-off constraints to check")
    parser.add_argument("--views", required=True, help="folder with the netlist and the corner's SPEF")
    parser.add_argument("--design", default="goshenite", help="level, which names the netlist and its module")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sram-libs", required=True)
    parser.add_argument("--source", nargs="+", help="sign-off constraints in reading order; default constraints/MODE.sdc")
    parser.add_argument("--work", required=True, help="folder for the sessions and the report")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    sources = args.source or [os.path.join("constraints", args.mode + ".sdc")]
    spef = os.path.join(args.views, f"{args.design}_{args.corner}.spef")
    netlist = os.path.join(args.views, f"{args.design}.v")
    os.makedirs(args.work, exist_ok=True)
    report = os.path.join(args.work, "check.rpt")

    lines.append(f"Hand-off {args.sdc}, mode {args.mode}, corner {args.corner}")
    for path in (args.sdc, *sources, spef, netlist, HELPER):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if not failures:
        design, macros = read_design(args, None)
        note(f"netlist {netlist} with {len(macros)} SRAM macros, "
             f"Liberty of the {args.corner} corner")

        # Budgets as the sign-off constraints give them, before the tree
        reference_sdc = os.path.join(args.work, "source.sdc")
        reference = run_session(args, "source", design + [
            'puts "@@ sdc"', *[f"source {tcl_word(source)}" for source in sources],
            'puts "@@ written"', f"write_sdc -no_timestamp -digits 4 {tcl_word(reference_sdc)}"])

        # The hand-off alone, then the helper measures the mean arrival
        design, macros = read_design(args, spef)
        handoff_sdc = os.path.join(args.work, "handoff.sdc")
        handoff = run_session(args, "handoff", design + [
            'puts "@@ sdc"', f"read_sdc {tcl_word(args.sdc)}",
            'puts "@@ check_setup"', "check_setup -verbose",
            'puts "@@ written"', f"write_sdc -no_timestamp -digits 4 {tcl_word(handoff_sdc)}",
            f"source {tcl_word(HELPER)}",
            'puts "@@ mean"', "foreach clock [all_clocks] {",
            "  puts \"[sta::get_name $clock] [mean_clock_arrival [sta::get_name $clock]]\"", "}"])

        if handoff is not None:
            means = check_reading(handoff)
            if reference is not None:
                check_budgets(commands(reference_sdc), commands(handoff_sdc), means, args.mode)

    verdict = "FAIL" if failures else "PASS"
    lines.append("")
    lines.append(f"check_views_sdc {verdict}: {len(failures)} failures")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


main()
