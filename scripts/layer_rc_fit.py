#!/usr/bin/env python3
# ============================================================================
# layer_rc_fit.py
# Wire capacitance and resistance per layer from SPEF
# ============================================================================
"""Least-squares fit of each net's extracted capacitance and resistance to
its routed length by layer and its via count."""

import argparse
import re
import sys

import numpy

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]


def fail(message):
    sys.exit(f"layer_rc_fit: {message}")


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    if header[:3] != ["net", "type", "pins"]:
        fail(f"{path}: unexpected header {header[:3]}")
    nets = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
        try:
            values = {key: float(value) for key, value in zip(header[2:], fields[2:])}
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line!r}")
        values["type"] = fields[1]
        nets[plain(fields[0])] = values
    if not nets:
        fail(f"{path} holds no nets")
    return header, nets


def read_spef(path):
    """Total capacitance (pF), ground and coupling parts, and summed
    resistance (ohm) of every *D_NET."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cap_unit = res_unit = None
    names = {}
    nets = {}
    section = None
    current = None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword == "*C_UNIT" or keyword == "*R_UNIT":
                if len(words) != 3 or words[2].upper() not in UNITS:
                    fail(f"{path}:{number}: unparsed unit {line.strip()!r}")
                scale = float(words[1]) * UNITS[words[2].upper()]
                if keyword == "*C_UNIT":
                    cap_unit = scale
                else:
                    res_unit = scale
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
            elif keyword == "*D_NET":
                if cap_unit is None or res_unit is None:
                    fail(f"{path}:{number}: *D_NET before *C_UNIT and *R_UNIT")
                name = names.get(words[1], words[1])
                current = {"total": float(words[2]) * cap_unit, "ground": 0.0,
                           "coupling": 0.0, "resistance": 0.0, "resistors": 0}
                nets[plain(name)] = current
                section = "net"
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                section = None
                current = None
            elif section == "map":
                if len(words) != 2:
                    fail(f"{path}:{number}: unparsed name map line {line.strip()!r}")
                names[words[0]] = words[1]
            elif section == "*CAP":
                if len(words) == 3:
                    current["ground"] += float(words[2]) * cap_unit
                elif len(words) == 4:
                    current["coupling"] += float(words[3]) * cap_unit
                else:
                    fail(f"{path}:{number}: unparsed capacitor {line.strip()!r}")
            elif section == "*RES":
                if len(words) != 4:
                    fail(f"{path}:{number}: unparsed resistor {line.strip()!r}")
                current["resistance"] += float(words[3]) * res_unit
                current["resistors"] += 1
            elif section in ("*CONN", "ports"):
                continue
            elif keyword.startswith("*") and section is None:
                continue
            else:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not nets:
        fail(f"{path} holds no *D_NET")
    return nets


def read_setrc(path):
    """set_layer_rc values of the platform, per um and per via."""
    values = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        if not line.startswith("set_layer_rc"):
            continue
        match = re.match(r"set_layer_rc\s+-(layer|via)\s+(\S+)(.*)", line)
        if not match:
            fail(f"{path}: unparsed line {line!r}")
        options = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(3)))
        values[match.group(2)] = {key: float(value) for key, value in options.items()}
    if not values:
        fail(f"{path} holds no set_layer_rc line")
    return values


def fit(matrix, target, columns, label):
    rank = numpy.linalg.matrix_rank(matrix)
    if rank < len(columns):
        fail(f"{label}: the columns {columns} are not independent (rank {rank})")
    solution, _, _, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    residual = target - matrix @ solution
    total = float(numpy.sum((target - target.mean()) ** 2))
    return solution, {
        "rms": float(numpy.sqrt(numpy.mean(residual ** 2))),
        "r2": 1.0 - float(numpy.sum(residual ** 2)) / total,
        "relative": float(numpy.sqrt(numpy.sum(residual ** 2) / numpy.sum(target ** 2))),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="net lengths by layer from layer_rc_fit.tcl")
    parser.add_argument("spef", help="extracted parasitics of the same database")
    parser.add_argument("--setrc", required=True, help="platform setRC.tcl")
    parser.add_argument("--label", default="")
    parser.add_argument("--heavy", type=float, default=0.7,
                        help="share of a net's wire on Metal5 that makes it Metal5-heavy")
    parser.add_argument("--flow", action="store_true",
                        help="add the values for set_layer_rc and set_wire_rc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, lengths = read_table(args.table)
    extracted = read_spef(args.spef)
    platform = read_setrc(args.setrc)

    # Nets on both sides
    missing = [name for name in lengths if name not in extracted]
    if missing:
        fail(f"{len(missing)} routed nets have no *D_NET in {args.spef}, first {missing[:3]}")
    layers = [layer for layer in LAYERS if layer in header
              and any(net[layer] > 0 for net in lengths.values())]
    vias = [via for via in VIAS if via in header and any(net[via] > 0 for net in lengths.values())]
    for layer in layers:
        if layer not in platform or "capacitance" not in platform[layer]:
            fail(f"{args.setrc} gives no capacitance for {layer}")
    names = sorted(lengths)
    wire = numpy.array([[lengths[name][layer] for layer in layers] for name in names])
    cuts = numpy.array([[lengths[name][via] for via in vias] for name in names])
    matrix = numpy.hstack([wire, cuts])
    columns = layers + vias
    capacitance = numpy.array([extracted[name]["total"] for name in names])
    resistance = numpy.array([extracted[name]["resistance"] for name in names])
    ground = sum(extracted[name]["ground"] for name in names)
    coupling = sum(extracted[name]["coupling"] for name in names)
    summed = ground + coupling
    if abs(summed - capacitance.sum()) > 1e-3 * capacitance.sum():
        fail(f"*D_NET totals {capacitance.sum():.3f} pF differ from their capacitors {summed:.3f} pF")

    # Fits
    cap_fit, cap_quality = fit(matrix, capacitance, columns, "capacitance")
    res_fit, res_quality = fit(matrix, resistance, columns, "resistance")
    ground_fit, _ = fit(matrix, numpy.array([extracted[name]["ground"] for name in names]),
                        columns, "ground capacitance")
    coupling_fit, _ = fit(matrix, numpy.array([extracted[name]["coupling"] for name in names]),
                          columns, "coupling capacitance")

    # Estimate of the flow against extraction
    estimate_per_um = numpy.array([platform[layer]["capacitance"] for layer in layers])
    estimate = wire @ estimate_per_um
    fitted = matrix @ cap_fit
    length = wire.sum(axis=1)
    top = wire[:, layers.index("Metal5")] if "Metal5" in layers else numpy.zeros(len(names))
    heavy = (length >= 100) & (top >= args.heavy * numpy.maximum(length, 1e-9))

    out = []
    out.append(f"Layer RC fit {args.label}".rstrip())
    out.append(f"  table        {args.table}")
    out.append(f"  parasitics   {args.spef}")
    out.append(f"  nets         {len(names)} routed, {int(numpy.sum(length)):,} um of wire")
    out.append(f"  *D_NET total {capacitance.sum():.3f} pF = ground {ground:.3f} pF "
               f"+ coupling {coupling:.3f} pF, pin capacitance not included")
    out.append("")
    out.append("Per layer     C fit     C setRC   ratio   ground  coupling      R fit     R setRC   wire um")
    out.append("              fF/um     fF/um             fF/um     fF/um     ohm/um    ohm/um")
    for index, column in enumerate(columns):
        setrc = platform.get(column, {})
        cap_setrc = setrc.get("capacitance")
        res_setrc = setrc.get("resistance")
        scale = 1e3
        if column in layers:
            used = f"{wire[:, index].sum():12,.0f}"
        else:
            used = f"{int(cuts[:, index - len(layers)].sum()):9,d} vias"
        cap_text = f"{cap_fit[index] * scale:9.4f}"
        setrc_text = f"{cap_setrc * scale:9.4f}" if cap_setrc is not None else "         "
        ratio_text = (f"{cap_fit[index] / cap_setrc:7.2f}" if cap_setrc else "       ")
        res_text = f"{res_fit[index]:9.3f}"
        res_setrc_text = f"{res_setrc * 1e3:9.3f}" if res_setrc is not None else "         "
        split_text = f"{ground_fit[index] * scale:8.4f}  {coupling_fit[index] * scale:8.4f}"
        out.append(f"{column:<10} {cap_text}   {setrc_text}  {ratio_text} {split_text}  {res_text}   "
                   f"{res_setrc_text} {used}")
    out.append("  (vias: fF and ohm per via)")
    out.append("")
    out.append(f"Capacitance residual  rms {cap_quality['rms'] * 1e3:.3f} fF, "
               f"relative {cap_quality['relative']:.3f}, R2 {cap_quality['r2']:.4f}")
    out.append(f"Resistance residual   rms {res_quality['rms']:.1f} ohm, "
               f"relative {res_quality['relative']:.3f}, R2 {res_quality['r2']:.4f}")
    out.append("")

    # Single-layer nets as a check of the fit
    out.append("Nets with 90% of their wire on one layer, median extracted C per um")
    out.append("Layer        Nets   median fF/um   setRC fF/um")
    for index, layer in enumerate(layers):
        alone = (length >= 50) & (wire[:, index] >= 0.9 * numpy.maximum(length, 1e-9))
        if alone.sum() < 5:
            out.append(f"{layer:<10} {int(alone.sum()):6d}   too few")
            continue
        median = numpy.median(capacitance[alone] / length[alone]) * 1e3
        out.append(f"{layer:<10} {int(alone.sum()):6d}   {median:12.4f}   "
                   f"{platform[layer]['capacitance'] * 1e3:11.4f}")
    out.append("")

    # Metal5-heavy nets
    out.append(f"Nets of 100 um or more with {args.heavy:.0%} or more on Metal5: {int(heavy.sum())}")
    if heavy.sum():
        ratio = capacitance[heavy] / estimate[heavy]
        out.append(f"  extracted / setRC wire estimate   median {numpy.median(ratio):.2f}, "
                   f"range {ratio.min():.2f} to {ratio.max():.2f}")
        ratio = capacitance[heavy] / fitted[heavy]
        out.append(f"  extracted / fit                   median {numpy.median(ratio):.2f}, "
                   f"range {ratio.min():.2f} to {ratio.max():.2f}")
        order = numpy.argsort(-length * heavy)[:5]
        out.append("  Longest     wire um  Metal5 um   extracted fF   setRC fF   fit fF  net")
        for index in order:
            if not heavy[index]:
                continue
            out.append(f"            {length[index]:9.1f}  {top[index]:9.1f}   "
                       f"{capacitance[index] * 1e3:12.1f}   {estimate[index] * 1e3:8.1f}   "
                       f"{fitted[index] * 1e3:6.1f}  {names[index]}")
    ratio_all = capacitance[length >= 100] / estimate[length >= 100]
    out.append(f"All nets of 100 um or more: extracted / setRC wire estimate median "
               f"{numpy.median(ratio_all):.2f}")

    # Values for the flow's estimate
    if args.flow:
        wire_part = float(numpy.sum(wire @ cap_fit[:len(layers)]))
        scale = float(numpy.sum(fitted)) / wire_part
        types = numpy.array([lengths[name]["type"] for name in names])
        out.append("")
        out.append(f"Flow values, kOhm and pF per um: layer capacitance times {scale:.4f}, "
                   f"the fitted total over its wire part, because a via has no capacitance "
                   f"in the estimate")
        out.append("Layer       resistance   capacitance")
        for index, layer in enumerate(layers):
            out.append(f"{layer:<10}  {res_fit[index] * 1e-3:10.3E}   {cap_fit[index] * scale:11.3E}")
        for index, via in enumerate(vias, len(layers)):
            out.append(f"{via:<10}  {res_fit[index] * 1e-3:10.3E}")
        out.append("Wire        resistance   capacitance   nets      wire um")
        for kind in ("SIGNAL", "CLOCK"):
            chosen = types == kind
            if not chosen.any():
                fail(f"no {kind} nets in {args.table}")
            total_length = float(length[chosen].sum())
            wire_resistance = float(numpy.sum(wire[chosen] @ res_fit[:len(layers)])) / total_length
            out.append(f"{kind.lower():<10}  {wire_resistance * 1e-3:10.3E}   "
                       f"{float(fitted[chosen].sum()) / total_length:11.3E}   "
                       f"{int(chosen.sum()):6d}  {total_length:11,.0f}")

    text = "\n".join(out) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
