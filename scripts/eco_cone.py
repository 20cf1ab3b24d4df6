# ============================================================================
# eco_cone.py
# Fan-in cones of changed registers, for the ECO
# ============================================================================

"""Read the synthesized netlist of the patched RTL and write the fan-in cone
of each named register as a JSON patch that flow/functional_eco.tcl applies
to the routed database. A cone ends at flip-flops, macros, ports and
constants, and at a net of the routed netlist that carries the same
function. Candidates are found by simulating both netlists on the same
random values of every register and port, and each is then proved equal by
a SAT run in Yosys over both fan-in cones, so a net that only agrees on the
random values is never taken. Buffers inside a cone are left out, since
they only rename a net."""

import argparse
import fnmatch
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?$")
WIRE = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s+)?(\\\S+|\w+)\s*;")
ASSIGN = re.compile(r"^\s*assign\s")
CONSTANT = re.compile(r"^\d+'[bh]([01])$")


def fail(message):
    print(f"ECO-CONE ERROR {message}", file=sys.stderr)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_liberty_outputs(paths):
    outputs = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    cells = {}
    wires = set()
    ports = set()
    current = None
    with open(path) as handle:
        for line in handle:
            if ASSIGN.match(line):
                fail(f"assign statements are not read: {line.strip()}")
            if current is None:
                found = WIRE.match(line)
                if found:
                    wires.add(net_name(found.group(1)))
                    if line.lstrip().startswith(("input", "output")):
                        ports.add(net_name(found.group(1)))
                    continue
                found = INSTANCE.match(line)
                if found and found.group(1) not in ("module", "wire", "input", "output"):
                    current = {"master": found.group(1), "pins": {}}
                    cells[net_name(found.group(2))] = current
                continue
            if line.strip() == ");":
                current = None
                continue
            found = PIN.match(line)
            if not found:
                fail(f"unparsed line in instance: {line.strip()}")
            current["pins"][found.group(1)] = found.group(2).strip()
    return cells, wires, ports


def read_layout_nets(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            found = WIRE.match(line)
            if found:
                names.add(net_name(found.group(1)))
    return names


STATEMENT_PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
STATEMENT_HEAD = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(")
VECTOR_BITS = 4096
MASK = (1 << VECTOR_BITS) - 1


def read_liberty_functions(paths):
    functions = {}
    inputs = {}
    cell = None
    pin = None
    direction = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    functions.setdefault(cell, {})
                    inputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    direction = found.group(1)
                    if direction == "input":
                        inputs[cell].add(pin)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
    return functions, inputs


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, text, "eval")
    return names, code


def seed_value(key):
    import hashlib
    digest = hashlib.sha256(key.encode()).digest()
    value = int.from_bytes(digest, "big")
    return value & MASK


def base_name(inst):
    return inst.split("$", 1)[0]


def read_statements(path):
    """Cells of a flat structural netlist as name -> (master, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text.split(";")
    cells = {}
    for statement in body:
        head = STATEMENT_HEAD.match(statement)
        if not head or head.group(1) in ("module", "wire", "input", "output", "assign", "endmodule", "inout"):
            continue
        pins = {}
        for pin, net in STATEMENT_PIN.findall(statement):
            pins[pin] = net.strip()
        if "{" in statement:
            pins = {pin: net for pin, net in pins.items()}
        cells[net_name(head.group(2))] = (head.group(1), pins)
    return cells


def simulate(cells, functions, inputs):
    """Random-vector value of every net that a cell drives."""
    compiled = {}
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in functions.get(master, {}) or (master.startswith("RM_") and pin.startswith(("A_DOUT", "B_DOUT"))):
                driver[net_name(net)] = (name, pin)
    values = {}

    def source(net):
        found = CONSTANT.match(net)
        if found:
            return MASK if found.group(1) == "1" else 0
        name = net_name(net)
        if name in values:
            return values[name]
        if name not in driver:
            values[name] = seed_value("port:" + name)
            return values[name]
        return None

    sequential = {master for master, pins in functions.items()
                  if "CLK" in inputs.get(master, set()) or "GATE" in inputs.get(master, set())
                  or "GATE_N" in inputs.get(master, set())}

    for start in list(driver):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in values:
                stack.pop()
                continue
            inst, pin = driver[name]
            master, pins = cells[inst]
            if master.startswith("RM_") or master in sequential:
                value = seed_value(f"reg:{base_name(inst)}:Q")
                if pin == "Q_N":
                    value = ~value & MASK
                if master.startswith("RM_"):
                    value = seed_value(f"macro:{inst}:{pin}")
                values[name] = value
                stack.pop()
                continue
            function = functions[master][pin]
            if function not in compiled:
                compiled[function] = compile_function(function)
            names, code = compiled[function]
            arguments = {}
            pending = []
            for variable in names:
                net = pins.get(variable)
                if net is None:
                    fail(f"pin {variable} of {inst} is not connected")
                value = source(net)
                if value is None:
                    pending.append(net_name(net))
                else:
                    arguments[variable] = value
            if pending:
                if len(stack) > 1000000:
                    fail("combinational loop while simulating")
                stack.extend(pending)
                continue
            values[name] = eval(code, {}, arguments) & MASK
            stack.pop()
    return values, driver, sequential


class Cone:
    """Fan-in cone of a net as Verilog assignments over register outputs."""

    def __init__(self, cells, driver, sequential, functions, tag):
        self.cells = cells
        self.driver = driver
        self.sequential = sequential
        self.functions = functions
        self.tag = tag

    def write(self, net, inputs, lines, names):
        stack = [net]
        while stack:
            text = stack.pop()
            found = CONSTANT.match(text)
            name = net_name(text)
            if (self.tag, name) in names:
                continue
            identifier = f"{self.tag}_{len(names)}"
            names[(self.tag, name)] = identifier
            if found:
                lines.append(f"  assign {identifier} = 1'b{found.group(1)};")
                continue
            if name not in self.driver:
                key = "port_" + re.sub(r"\W", "_", name)
                inputs.add(key)
                lines.append(f"  assign {identifier} = {key};")
                continue
            inst, pin = self.driver[name]
            master, pins = self.cells[inst]
            if master.startswith("RM_"):
                key = "macro_" + re.sub(r"\W", "_", f"{inst}_{pin}")
                inputs.add(key)
                lines.append(f"  assign {identifier} = {key};")
                continue
            if master in self.sequential:
                key = "reg_" + re.sub(r"\W", "_", base_name(inst))
                inputs.add(key)
                lines.append(f"  assign {identifier} = {'~' if pin == 'Q_N' else ''}{key};")
                continue
            function = self.functions[master][pin]
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            for variable in sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True):
                source = pins[variable]
                source_name = net_name(source) if not CONSTANT.match(source) else source
                if (self.tag, source_name) not in names:
                    stack.append(source)
                expression = re.sub(rf"\b{variable}\b", f"@{{{source_name}}}@", expression)
            lines.append((identifier, expression))


def prove_equal(new_cone, new_net, layout_cone, layout_net, work):
    import subprocess
    inputs = set()
    lines = []
    names = {}
    new_cone.write(new_net, inputs, lines, names)
    layout_cone.write(layout_net, inputs, lines, names)
    body = []
    for line in lines:
        if isinstance(line, tuple):
            identifier, expression = line
            tag = identifier.split("_", 1)[0]
            expression = re.sub(r"@\{(.*?)\}@", lambda m: names[(tag, m.group(1))], expression)
            body.append(f"  assign {identifier} = {expression};")
        else:
            body.append(line)
    wires = [f"  wire {identifier};" for identifier in names.values()]
    ports = sorted(inputs)
    text = ["module check(" + ", ".join(ports + ["difference"]) + ");"]
    text += [f"  input {port};" for port in ports]
    text += ["  output difference;"] + wires + body
    text += [f"  assign difference = {names[('new', net_name(new_net))]} ^ {names[('old', layout_net)]};",
             "endmodule", ""]
    with open(work + ".v", "w") as handle:
        handle.write("\n".join(text))
    result = subprocess.run(["yosys", "-q", "-p",
                             f"read_verilog {work}.v; prep -top check; sat -prove difference 0 -verify"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=300)
    return result.returncode == 0


def layout_cone_nets(cells, driver, sequential, functions, roots):
    """Combinational nets in front of the roots, each after its inputs."""
    seen = set()
    order = []
    stack = [(root, False) for root in roots]
    while stack:
        net, done = stack.pop()
        if done:
            order.append(net)
            continue
        if net in seen or net not in driver:
            continue
        inst, pin = driver[net]
        master, pins = cells[inst]
        if master.startswith("RM_") or master in sequential:
            continue
        seen.add(net)
        stack.append((net, True))
        for variable in set(re.findall(r"[A-Za-z_]\w*", functions[master][pin])):
            source = pins.get(variable)
            if source is not None and not CONSTANT.match(source):
                stack.append((net_name(source), False))
    return order


def prove_gated(new_cone, new_roots, gate_net, layout_cone, layout_roots, net, mode, work):
    """Every new root equals its layout root once the layout net is gated."""
    import subprocess
    inputs = set()
    lines = []
    names = {}
    for new_root, layout_root in zip(new_roots, layout_roots):
        new_cone.write(new_root, inputs, lines, names)
        layout_cone.write(layout_root, inputs, lines, names)
    new_cone.write(gate_net, inputs, lines, names)
    gated = names[("old", net)]
    gate = names[("new", gate_net)]
    operator = f"& ~{gate}" if mode == "and" else f"| {gate}"
    body = []
    for line in lines:
        if isinstance(line, tuple):
            identifier, expression = line
            tag = identifier.split("_", 1)[0]
            expression = re.sub(r"@\{(.*?)\}@", lambda m: names[(tag, m.group(1))], expression)
        else:
            identifier, expression = line.split()[1], line.split("=", 1)[1].strip().rstrip(";")
        if identifier == gated:
            body.append(f"  assign {identifier}_ungated = {expression};")
            body.append(f"  assign {identifier} = {identifier}_ungated {operator};")
        else:
            body.append(f"  assign {identifier} = {expression};")
    wires = [f"  wire {identifier};" for identifier in names.values()] + [f"  wire {gated}_ungated;"]
    difference = " | ".join(f"({names[('new', net_name(a))]} ^ {names[('old', b)]})"
                            for a, b in zip(new_roots, layout_roots))
    ports = sorted(inputs)
    text = ["module check(" + ", ".join(ports + ["difference"]) + ");"]
    text += [f"  input {port};" for port in ports]
    text += ["  output difference;"] + wires + body
    text += [f"  assign difference = {difference};", "endmodule", ""]
    with open(work + ".v", "w") as handle:
        handle.write("\n".join(text))
    result = subprocess.run(["yosys", "-q", "-p",
                             f"read_verilog {work}.v; prep -top check; sat -prove difference 0 -verify"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=300)
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--layout-netlist")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--no-match", action="store_true")
    parser.add_argument("--gate", help="patched net that gates the change, for a single-net rewire")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_liberty_outputs(args.liberty)
    cells, wires, ports = read_netlist(args.netlist)
    layout_nets = read_layout_nets(args.layout_netlist) if args.layout_netlist else set()

    # Layout nets by function, each taken at the one with fewest loads
    functions, liberty_inputs = read_liberty_functions(args.liberty)
    matches = {}
    signatures = {}
    if args.layout_netlist and not args.no_match:
        layout_cells = read_statements(args.layout_netlist)
        layout_values, layout_driver, layout_sequential = simulate(layout_cells, functions, liberty_inputs)
        loads = {}
        for master, pins in layout_cells.values():
            for pin, net in pins.items():
                if pin in liberty_inputs.get(master, set()):
                    loads[net_name(net)] = loads.get(net_name(net), 0) + 1
        for net, value in layout_values.items():
            if value in (0, MASK) or "clk" in net.lower():
                continue
            matches.setdefault(value, []).append(net)
        for value in matches:
            matches[value].sort(key=lambda net: (loads.get(net, 0), net))
        new_cells = {name: (cell["master"], cell["pins"]) for name, cell in cells.items()}
        signatures, new_driver, new_sequential = simulate(new_cells, functions, liberty_inputs)
        new_cone = Cone(new_cells, new_driver, new_sequential, functions, "new")
        layout_cone = Cone(layout_cells, layout_driver, layout_sequential, functions, "old")
        print(f"ECO-CONE simulated {len(layout_values)} layout nets and {len(signatures)} patched nets "
              f"on {VECTOR_BITS} random vectors")

    drivers = {}
    for name, cell in cells.items():
        if cell["master"] not in outputs:
            fail(f"cell {name} of unknown master {cell['master']}")
        for pin, net in cell["pins"].items():
            if pin in outputs[cell["master"]]:
                drivers[net_name(net)] = (name, pin)

    registers = []
    for pattern in args.registers:
        matched = sorted(name for name, cell in cells.items()
                         if "CLK" in cell["pins"] and fnmatch.fnmatchcase(name, pattern))
        if not matched:
            fail(f"no register matches {pattern}")
        registers += matched

    cone = {}
    boundary = {}
    proofs = [0]
    refuted = []

    # Each net of the cone maps to a key: a new net, or an object of the layout
    def resolve(net):
        text = net.strip()
        found = CONSTANT.match(text)
        if found:
            boundary[text] = {"kind": "constant", "value": int(found.group(1))}
            return text
        name = net_name(text)
        if name in ports and name not in drivers:
            boundary[name] = {"kind": "port", "name": name}
            return name
        if name not in drivers:
            fail(f"net {name} has no driver")
        inst, pin = drivers[name]
        master = cells[inst]["master"]
        if "CLK" in cells[inst]["pins"] or master.startswith("RM_"):
            key = f"{inst}/{pin}"
            boundary[key] = {"kind": "pin", "inst": inst, "pin": pin}
            return key
        if name in layout_nets and not name.startswith("_"):
            boundary[name] = {"kind": "net", "name": name}
            return name
        for match in matches.get(signatures.get(name), [])[:4]:
            proofs[0] += 1
            if prove_equal(new_cone, name, layout_cone, match, f"{args.out}.proof"):
                boundary[match] = {"kind": "net", "name": match}
                return match
            refuted.append(f"{name}={match}")
        if master.startswith("sg13g2_buf_"):
            return resolve(cells[inst]["pins"]["A"])
        if inst not in cone:
            cone[inst] = None
            pins = {}
            for cell_pin, cell_net in cells[inst]["pins"].items():
                if cell_pin in outputs[master]:
                    pins[cell_pin] = "new:" + args.prefix + "net_" + net_name(cell_net)
                else:
                    pins[cell_pin] = resolve(cell_net)
            cone[inst] = {"name": args.prefix + inst, "master": master, "pins": pins}
        return "new:" + args.prefix + "net_" + name

    # Single-net rewire
    # Where one net of the layout, gated by the patched design's new signal,
    # gives every register its patched next state, the patch is that one
    # gate and the signal's own cone. Candidates are the nets in front of the
    # registers whose every path ends at one of their D pins, fewest loads
    # first, and each is proved by SAT with both gate polarities.
    if args.gate and args.layout_netlist and not args.no_match:
        layout_registers = [register for register in registers if register in layout_cells]
        if len(layout_registers) != len(registers):
            fail("registers missing from the layout: "
                 + " ".join(sorted(set(registers) - set(layout_registers))))
        layout_roots = [net_name(layout_cells[register][1]["D"]) for register in registers]
        new_roots = [net_name(cells[register]["pins"]["D"]) for register in registers]
        order = layout_cone_nets(layout_cells, layout_driver, layout_sequential, functions, layout_roots)
        inside = set(order)
        layout_loads = {}
        for inst, (master, pins) in layout_cells.items():
            for pin, net in pins.items():
                if pin in liberty_inputs.get(master, set()):
                    layout_loads.setdefault(net_name(net), []).append((inst, pin))
        register_inputs = {(register, "D") for register in registers}

        # Every path from the net must end at a register's D pin, through
        # cells whose outputs lie in front of the registers.
        def reaches_registers_only(start):
            stack = [start]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for inst, pin in layout_loads.get(net, []):
                    if (inst, pin) in register_inputs:
                        continue
                    master, pins = layout_cells[inst]
                    if master.startswith("RM_") or master in layout_sequential:
                        return False
                    outputs = [net_name(pins[name]) for name in pins
                               if name not in liberty_inputs.get(master, set())]
                    if not outputs or any(output not in inside for output in outputs):
                        return False
                    stack.extend(outputs)
            return True

        candidates = []
        for net in order:
            loads = layout_loads.get(net, [])
            if loads and reaches_registers_only(net):
                candidates.append((len(loads), net))
        gate_net = net_name(args.gate)
        for _, net in sorted(candidates):
            for mode in ("and", "or"):
                proofs[0] += 1
                if not prove_gated(new_cone, new_roots, gate_net, layout_cone, layout_roots, net, mode,
                                   f"{args.out}.proof"):
                    continue
                gated = "new:" + args.prefix + "net_gated"
                signal = resolve(gate_net)
                if mode == "and":
                    cone["gate"] = {"name": args.prefix + "gate", "master": "sg13g2_nor2b_1",
                                    "pins": {"A": signal, "B_N": net, "Y": gated}}
                else:
                    cone["gate"] = {"name": args.prefix + "gate", "master": "sg13g2_or2_1",
                                    "pins": {"A": net, "B": signal, "X": gated}}
                boundary[net] = {"kind": "net", "name": net}
                loads = [{"inst": inst, "pin": pin, "net": gated}
                         for inst, pin in sorted(layout_loads[net])]
                patch = {"registers": [], "loads": loads, "cells": list(cone.values()), "boundary": boundary}
                with open(args.out, "w") as handle:
                    json.dump(patch, handle, indent=1, sort_keys=True)
                print(f"ECO-CONE {net} gated ({mode}) by {gate_net} gives all {len(registers)} registers "
                      f"their patched next state, {len(candidates)} candidates, {proofs[0]} proofs")
                print(f"ECO-CONE {len(cone)} cells, {len(loads)} loads moved, "
                      f"{len(boundary)} boundary points")
                return
        print(f"ECO-CONE no single net of {len(candidates)} candidates can be gated; the cones are carried")

    connections = []
    for register in registers:
        connections.append({"inst": register, "pin": "D",
                            "net": resolve(cells[register]["pins"]["D"])})

    patch = {"registers": connections, "cells": list(cone.values()), "boundary": boundary}
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)

    masters = {}
    for cell in cone.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    kinds = {}
    for item in boundary.values():
        kinds[item["kind"]] = kinds.get(item["kind"], 0) + 1
    print(f"ECO-CONE {len(registers)} registers, {len(cone)} cells, "
          f"{len(boundary)} boundary points {json.dumps(kinds, sort_keys=True)}")
    print(f"ECO-CONE masters {json.dumps(masters, sort_keys=True)}")
    print(f"ECO-CONE {proofs[0]} candidate nets of the layout tried, {len(refuted)} refuted by SAT: "
          + " ".join(refuted))


if __name__ == "__main__":
    main()
