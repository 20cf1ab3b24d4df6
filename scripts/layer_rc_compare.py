#!/usr/bin/env python3
# ============================================================================
# layer_rc_compare.py
# Placement estimates against extraction, one table
# ============================================================================
"""Wire capacitance and setup slack of placement estimates beside those of
sign-off's extraction, from the tables of layer_rc_compare.tcl."""

import argparse
import sys

HEADER = ["kind", "name", "value", "wire", "launch", "data", "capture"]


def fail(message):
    sys.exit(f"layer_rc_compare: {message}")


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: no header line '{' '.join(HEADER)}'")
    table = {"total": {}, "worst": None, "endpoints": []}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields, {len(HEADER)} expected")
        kind, name, value = fields[:3]
        try:
            if kind == "total":
                table["total"][name] = float(value)
            elif kind == "worst":
                table["worst"] = (name, float(value))
            elif kind == "endpoint":
                table["endpoints"].append((name, float(value), *(float(field) for field in fields[3:])))
            else:
                fail(f"{path}:{number}: unknown kind {kind!r}")
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line!r}")
    for key in ("nets", "wire_pf", "clock_wire_pf"):
        if key not in table["total"]:
            fail(f"{path}: no total {key}")
    if table["worst"] is None:
        fail(f"{path}: no worst setup slack")
    if not table["endpoints"]:
        fail(f"{path}: no endpoints")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimates", nargs="+", metavar="LABEL=TABLE",
                        help="table of one placement estimate")
    parser.add_argument("--extracted", required=True, help="table under sign-off's SPEF")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = []
    for item in args.estimates:
        label, separator, path = item.partition("=")
        if not separator or not label or not path:
            fail(f"estimate {item!r} is not LABEL=TABLE")
        columns.append((label, read_table(path)))
    reference = read_table(args.extracted)
    columns.append(("extracted", reference))

    # Same endpoints in every table
    names = [row[0] for row in reference["endpoints"]]
    for label, table in columns[:-1]:
        if [row[0] for row in table["endpoints"]] != names:
            fail(f"the endpoints of {label} are not those of the extracted table")

    width = max(12, max(len(label) for label, _ in columns) + 2)
    head = "".join(f"{label:>{width}}" for label, _ in columns)
    extracted_wire = reference["total"]["wire_pf"]
    extracted_clock = reference["total"]["clock_wire_pf"]
    extracted_slack = reference["worst"][1]

    out = []
    out.append(f"Placement estimates against extraction {args.title}".rstrip())
    out.append("")
    out.append(f"{'Whole block':<36}{head}")
    out.append(f"{'Nets with wire':<36}" + "".join(f"{int(t['total']['nets']):>{width},d}" for _, t in columns))
    out.append(f"{'Wire capacitance, pF':<36}" + "".join(f"{t['total']['wire_pf']:>{width}.2f}" for _, t in columns))
    out.append(f"{'  against extraction':<36}" +
               "".join(f"{t['total']['wire_pf'] / extracted_wire:>{width}.3f}" for _, t in columns))
    out.append(f"{'Clock net capacitance, pF':<36}" +
               "".join(f"{t['total']['clock_wire_pf']:>{width}.2f}" for _, t in columns))
    out.append(f"{'  against extraction':<36}" +
               "".join(f"{t['total']['clock_wire_pf'] / extracted_clock:>{width}.3f}" for _, t in columns))
    out.append(f"{'Worst setup slack, ns':<36}" + "".join(f"{t['worst'][1]:>{width}.3f}" for _, t in columns))
    out.append(f"{'  less extraction':<36}" +
               "".join(f"{t['worst'][1] - extracted_slack:>{width}.3f}" for _, t in columns))
    out.append("")
    for label, table in columns:
        out.append(f"Worst endpoint, {label}: {table['worst'][0]}")
    out.append("")

    def mean_difference(table, column, absolute=False):
        differences = [row[column] - base[column] for row, base in zip(table["endpoints"], reference["endpoints"])]
        return sum(abs(value) if absolute else value for value in differences) / len(differences)

    def endpoint_rows(column, digits):
        for index, name in enumerate(names):
            out.append(f"{index + 1:>4}{'':<32}"
                       + "".join(f"{t['endpoints'][index][column]:>{width}.{digits}f}" for _, t in columns)
                       + f"  {name}")

    out.append(f"The {len(names)} worst setup endpoints under extraction")
    out.append(f"{'Endpoint slack, ns':<36}{head}")
    endpoint_rows(1, 3)
    out.append(f"{'Mean less extraction':<36}" + "".join(f"{mean_difference(t, 1):>{width}.3f}" for _, t in columns))
    out.append(f"{'Mean absolute difference':<36}" +
               "".join(f"{mean_difference(t, 1, absolute=True):>{width}.3f}" for _, t in columns))
    for column, label in ((3, "launch clock"), (4, "data path"), (5, "capture clock")):
        out.append(f"{'Mean ' + label + ' less extraction':<36}" +
                   "".join(f"{mean_difference(t, column):>{width}.3f}" for _, t in columns))
    out.append("")
    out.append(f"{'Data-path wire capacitance, fF':<36}{head}")
    endpoint_rows(2, 1)
    reference_sum = sum(row[2] for row in reference["endpoints"])
    out.append(f"{'Sum against extraction':<36}" + "".join(
        f"{sum(row[2] for row in t['endpoints']) / reference_sum:>{width}.3f}" for _, t in columns))

    text = "\n".join(out) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
