# ============================================================================
# views_models.py
# Timing models' port paths against flat and sign-off timing
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

LIBRARIES = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "_fast_1p32V_m55C.lib", "fast_1p32V_m40C"),
}

# Rows of the table: name, direction, port pattern
INTERFACES = [
    ("channelizer stream", "input", r"^s_snap_"),
    ("channelizer stream", "output", r"^s_snap_"),
    ("projected stream", "input", r"^m_proj_"),
    ("projected stream", "output", r"^m_proj_"),
    ("AHB-Lite", "input", r"^h[a-z]+(\[\d+\])?$"),
    ("AHB-Lite", "output", r"^h[a-z]+(\[\d+\])?$"),
    ("scan", "input", r"^scan_in"),
    ("scan", "output", r"^scan_out"),
    ("resets", "input", r"_rst_n$"),
]
CHECKS = [("max", "setup"), ("min", "hold")]

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


# ============================================================================
# Inputs
# ============================================================================


def netlist_ports(netlist, design):
    """Port names and declarations of the block's netlist."""
    text = open(netlist).read()
    header = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise ValueError(f"no module {design} in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():]
    declarations = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M):
        declarations[name] = (direction, width.strip())
    missing = [name for name in names if name not in declarations]
    if missing:
        raise ValueError(f"ports without a declaration: {', '.join(missing)}")
    bits = []
    for name in names:
        direction, width = declarations[name]
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            bits += [(f"{name}[{index}]", direction) for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits.append((name, direction))
    return names, declarations, bits


def wrapper(design, names, declarations):
    """A top level that holds the model as its only instance."""
    lines = [f"module chip ({', '.join(names)});"]
    for name in names:
        direction, width = declarations[name]
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  {design} block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def boundary_constraints(path):
    """The hand-off constraints without the commands that name cells, pins or nets."""
    kept = []
    dropped = []
    inner = set()
    for line in open(path).read().splitlines():
        command = line.strip()
        if not command or command.startswith("#"):
            continue
        variables = set(re.findall(r"\$(\w+)", command))
        if re.search(r"\b(get_cells|get_pins|get_nets|group_path)\b", command) or variables & inner:
            match = re.match(r"set\s+(\w+)\s", command)
            if match:
                inner.add(match.group(1))
            dropped.append(command)
        else:
            kept.append(command)
    return kept, dropped


# ============================================================================
# Sessions
# ============================================================================

WORST = r'''
proc worst {label side ports} {
  set through [expr {[lindex $ports 0] eq "from" ? "-from" : "-to"}]
  set ports [lrange $ports 1 end]
  if {![llength $ports]} { puts "@@ row $label $side none"; return }
  set ends [find_timing_paths $through [get_ports $ports] -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1]
  set best ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      set best [list $slack $start $finish]
    }
  }
  if {$best eq ""} { puts "@@ row $label $side none"; return }
  puts "@@ row $label $side [format %.4f [lindex $best 0]] [lindex $best 1] [lindex $best 2]"
}
'''


def rows_script(bits):
    """Tcl that prints the worst slack of every row."""
    script = [WORST]
    for index, (name, direction, pattern) in enumerate(INTERFACES):
        ports = [port for port, port_direction in bits
                 if port_direction == direction and re.search(pattern, port)]
        through = "from" if direction == "input" else "to"
        for side, check in CHECKS:
            script.append(f"worst {index} {side} {{{through} {' '.join('{' + port + '}' for port in ports)}}}")
    return script


def run_session(work, name, script, threads, timeout):
    path = os.path.join(work, name + ".tcl")
    with open(path, "w") as handle:
        handle.write("\n".join(script + ['puts "@@ done"']) + "\n")
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", "-threads", str(threads), path],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        fail(f"{name}: sta did not run to the end: {error}")
        return {}
    with open(os.path.join(work, name + ".log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or "@@ done" not in result.stdout:
        fail(f"{name}: sta stopped (exit {result.returncode}), see {os.path.join(work, name + '.log')}")
        return {}
    for line in result.stdout.splitlines():
        if re.match(r"^(Warning|Error)\b", line):
            fail(f"{name}: {line}")
    found = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^@@ row (\d+) (max|min) (\S+)\s*(\S*)\s*(\S*)", line)
        if match:
            value = None if match.group(3) == "none" else float(match.group(3))
            found[(int(match.group(1)), match.group(2))] = (value, match.group(4) + " to " + match.group(5))
    return found


def signoff_rows(path):
    """Worst recorded slack of each row in sign-off's facts of one mode and corner."""
    found = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or len(fields) < 7:
            continue
        side, slack, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
        for index, (name, direction, pattern) in enumerate(INTERFACES):
            port = startpoint if direction == "input" else endpoint
            if "/" in port or not re.search(pattern, port):
                continue
            key = (index, side)
            if key not in found or slack < found[key][0]:
                found[key] = (slack, endpoint if direction == "input" else startpoint)
    return found


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(LIBRARIES))
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sram-libs", required=True)
    parser.add_argument("--signoff", help="sign-off output folder of the same layout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="goshenite", help="level, which names the views, the cell and the module")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    cell_library, sram_suffix, corner_name = LIBRARIES[args.corner]
    netlist = os.path.join(args.views, f"{args.design}.v")
    model = os.path.join(args.views, f"{args.design}_{args.corner}.lib")
    spef = os.path.join(args.views, f"{args.design}_{args.corner}.spef")
    constraints = os.path.join(args.views, f"func_{args.corner}.sdc")
    for path in (netlist, model, spef, constraints):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if failures:
        sys.exit(1)
    os.makedirs(args.work, exist_ok=True)

    names, declarations, bits = netlist_ports(netlist, args.design)
    rows = rows_script(bits)
    cells = f"read_liberty {{{os.path.join(args.platform, 'lib', cell_library)}}}"

    # Model in a top level of its own, with the boundary constraints
    with open(os.path.join(args.work, "chip.v"), "w") as handle:
        handle.write(wrapper(args.design, names, declarations))
    kept, dropped = boundary_constraints(constraints)
    with open(os.path.join(args.work, "boundary.sdc"), "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"model {model}: {len(kept)} boundary commands of {constraints}, "
          f"{len(dropped)} left out because they name the block's inside")
    modelled = run_session(args.work, "model", [
        cells, f"read_liberty {{{os.path.abspath(model)}}}",
        f"read_verilog {{{os.path.abspath(os.path.join(args.work, 'chip.v'))}}}", "link_design chip",
        f"read_sdc {{{os.path.abspath(os.path.join(args.work, 'boundary.sdc'))}}}"] + rows,
        args.threads, args.timeout)

    # Flat netlist with the whole hand-off constraints
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\S+)\s", open(netlist).read(), re.M)))
    flat = run_session(args.work, "flat", [cells] + [
        f"read_liberty {{{os.path.join(args.sram_libs, macro + sram_suffix)}}}" for macro in macros] + [
        f"read_verilog {{{os.path.abspath(netlist)}}}", f"link_design {args.design}",
        f"read_spef {{{os.path.abspath(spef)}}}",
        f"read_sdc {{{os.path.abspath(constraints)}}}"] + rows,
        args.threads, args.timeout)

    signed = {}
    if args.signoff:
        facts = os.path.join(args.signoff, "timing", "func", corner_name, "sta.tsv")
        if os.path.isfile(facts):
            signed = signoff_rows(facts)
        else:
            fail(f"no sign-off facts {facts}")

    def shown(value):
        return "n/r" if value is None else f"{value:+.3f}"

    print()
    print(f"Worst slack (ns) of the function-mode port paths at the {args.corner} corner")
    print(f"{'interface':<20} {'dir':<6} {'check':<6} {'sign-off':>9} {'flat':>9} {'model':>9} "
          f"{'m-flat':>7} {'m-so':>7}  sign-off path")
    for index, (name, direction, pattern) in enumerate(INTERFACES):
        for side, check in CHECKS:
            if name == "resets" and side == "min":
                continue
            key = (index, side)
            signoff_value, signoff_pin = signed.get(key, (None, ""))
            flat_value = flat.get(key, (None, ""))[0]
            model_value = modelled.get(key, (None, ""))[0]
            if flat_value is None or model_value is None:
                fail(f"{name} {direction} {check}: no path in the {'model' if model_value is None else 'flat netlist'}")
            difference_flat = None if None in (flat_value, model_value) else model_value - flat_value
            difference_signoff = None if None in (signoff_value, model_value) else model_value - signoff_value
            print(f"{name:<20} {direction:<6} {check:<6} {shown(signoff_value):>9} {shown(flat_value):>9} "
                  f"{shown(model_value):>9} {shown(difference_flat):>7} {shown(difference_signoff):>7}  {signoff_pin}")
    print()
    print(f"views_models {'FAIL' if failures else 'done'}: {len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
