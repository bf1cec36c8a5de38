"""Finish a timing model of lecce_rfe that write_timing_model wrote."""

import argparse
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
COLUMNS = ["port", "load_ff", "arrival_max_rise", "arrival_max_fall", "arrival_min_rise", "arrival_min_fall",
           "slew_max_rise", "slew_max_fall", "slew_min_rise", "slew_min_fall"]


def fail(message):
    sys.exit(f"views_liberty: {message}")


def read_outputs(path):
    measured = {}
    with open(path) as stream:
        if stream.readline().rstrip("\n").split("\t") != COLUMNS:
            fail(f"{path}: no header")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                measured[fields[0]] = dict(zip(COLUMNS[1:], (float(value) for value in fields[1:])))
            except ValueError:
                fail(f"{path}: unparsed line: {line.strip()}")
    if not measured:
        fail(f"{path}: no outputs")
    return measured


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, x):
    # linear, and extrapolated beyond the ends, as a timer reads a table
    index = 1
    while index < len(axis) - 1 and axis[index] < x:
        index += 1
    x1, x2, y1, y2 = axis[index - 1], axis[index], values[index - 1], values[index]
    return y1 + (y2 - y1) * (x - x1) / (x2 - x1)


def shift_tables(name, group, load, targets):
    capacitance = re.search(r"capacitance : ([0-9.]+);", group)
    if not capacitance:
        fail(f"{name} has no capacitance")
    # a timer adds the pin's own capacitance to the load of the net it drives
    x = load + float(capacitance.group(1))

    def shift(match):
        kind, template, before_axis, axis, before_values, values = match.groups()
        axis, values = numbers(axis), numbers(values)
        if len(axis) != len(values) or len(axis) < 2:
            fail(f"{name} {kind}: {len(axis)} loads, {len(values)} values")
        offset = targets[kind] - interpolate(axis, values, x)
        shifted = [value + offset for value in values]
        if kind.endswith("transition") and min(shifted) <= 0:
            fail(f"{name} {kind}: shifted below zero")
        row = ",".join(f"{value:.5f}" for value in shifted)
        return (f'{kind}({template}) {{{before_axis}index_1("{match.group(4)}");'
                f'{before_values}values("{row}");')

    group, count = re.subn(r'(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{(\s*)'
                           r'index_1\("([^"]*)"\);(\s*)values\("([^"]*)"\);', shift, group)
    if count != 4:
        fail(f"{name} has {count} tables, 4 expected")
    return group


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("raw", help="the model as write_timing_model wrote it")
    parser.add_argument("outputs", help="arrival and slew at each output, at one load")
    parser.add_argument("--side", choices=["max", "min"], required=True,
                        help="late arrivals, for setup, or early ones, for hold")
    parser.add_argument("--library", required=True, help="the library's name")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.raw).read()
    measured = read_outputs(args.outputs)

    text, count = re.subn(r"^library \(\w+\)", f"library ({args.library})", text)
    if count != 1:
        fail("no library group")

    # The writer leaves the cell's area without its semicolon, which stricter
    # Liberty readers refuse, and makes the supplies signal inputs, which a
    # netlist without supply ports leaves open.
    text, count = re.subn(r"^(\s*area : [0-9.]+)\s*;?[ \t]*$", r"\1;", text, flags=re.M)
    if count != 1:
        fail("no single cell area")
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
    if not voltage:
        fail("no nominal voltage")
    text = (text[:voltage.end()] + f"\n  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);"
            + text[voltage.end():])
    for supply, kind in SUPPLIES.items():
        text, count = re.subn(rf'pin\("{supply}"\) \{{[^}}]*\}}',
                              f'pg_pin("{supply}") {{\n      voltage_name : {supply};\n      pg_type : {kind};\n    }}', text)
        if count != 1:
            fail(f"no single supply pin {supply}")

    # The writer takes an output's delay from its late arrival alone and adds
    # a load at the driver, ahead of the block's own wire, which read up to
    # 24 ps optimistic for hold and 21 ps for setup at 5 fF. Each table is
    # shifted to the arrival and slew measured at the port at the assumed
    # load, late ones in the model for setup and early ones in the model for
    # hold, since OpenSTA keeps only one of two parallel arcs.
    outputs = re.findall(r'^[ \t]*pin\("([^"]+)"\) \{\n\s*direction : output;', text, re.M)
    if sorted(outputs) != sorted(measured):
        fail(f"{len(outputs)} outputs in the model, {len(measured)} measured")
    for name, row in measured.items():
        match = re.search(rf'^[ \t]*pin\("{re.escape(name)}"\) \{{', text, re.M)
        end = group_end(text, match.start())
        group = text[match.start():end]
        types = re.findall(r"timing_type\s*:\s*(\w+)", group)
        if types != ["rising_edge"]:
            fail(f"{name} has the arcs {types}, one rising_edge arc expected")
        targets = {"cell_rise": row[f"arrival_{args.side}_rise"], "cell_fall": row[f"arrival_{args.side}_fall"],
                   "rise_transition": row[f"slew_{args.side}_rise"], "fall_transition": row[f"slew_{args.side}_fall"]}
        text = text[:match.start()] + shift_tables(name, group, row["load_ff"], targets) + text[end:]
    open(args.out, "w").write(text)


main()
