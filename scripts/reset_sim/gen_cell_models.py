#!/usr/bin/env python3
"""Generate four-state Verilog models of standard cells from Liberty files.

Combinational outputs are continuous assignments of the Liberty function.
Flip-flops and latches are user primitives that start at X and go to X on
a doubtful clock or enable, unless the data equals the stored value.
Integrated clock gates get a hand-written latch-and-AND model. A cell that
fits none of these gets no model, so a netlist that uses it fails to build.
"""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
KEPT_GROUPS = {"library", "cell", "pin", "ff", "latch", "statetable"}

PRIMITIVES = """\
primitive cell_model_ff (q, d, clk);
  output q;
  reg q;
  input d, clk;
  table
  // d  clk  : q : q+
     0  (01) : ? : 0;
     1  (01) : ? : 1;
     0  (0x) : 0 : 0;
     1  (0x) : 1 : 1;
     0  (x1) : 0 : 0;
     1  (x1) : 1 : 1;
     ?  (?0) : ? : -;
     ?  (1x) : ? : -;
     *   ?   : ? : -;
  endtable
endprimitive

primitive cell_model_latch (q, d, en);
  output q;
  reg q;
  input d, en;
  table
  // d  en : q : q+
     0  1  : ? : 0;
     1  1  : ? : 1;
     ?  0  : ? : -;
     0  x  : 0 : 0;
     1  x  : 1 : 1;
  endtable
endprimitive
"""

# The enable is caught by a latch that is open while CLK is low, and the
# clock passes only while the latch holds a one (latch_posedge_precontrol).
CLOCK_GATE = """\
module {name} (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK, ENA, SE;
  wire enable;
  wire clock_low;
  wire enable_latched;

  assign enable = ENA | SE;
  assign clock_low = ~CLK;
  cell_model_latch u_latch (enable_latched, enable, clock_low);
  assign GCLK = CLK & enable_latched;
endmodule
"""


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def parse(path):
    tokens = TOKEN.findall(read_text(path))
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        # a simple attribute has one value, and the kit leaves out some semicolons
        if following == ":":
            if stack[-1] is not None:
                stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following == "(":
            end = position + 2
            while tokens[end] != ")":
                end += 1
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < count and tokens[position] == "{":
                parent = stack[-1]
                if parent is not None and token in KEPT_GROUPS:
                    group = Group(token, args)
                    parent.groups.append(group)
                    stack.append(group)
                else:
                    stack.append(None)
                position += 1
            continue
        raise SystemExit(f"{path}: cannot read Liberty near token {position} ({token!r})")
    return root


def verilog_expression(function, names):
    out = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*+&|^]|\S", function):
        if token in names:
            out.append(token)
        elif token in ("0", "1"):
            out.append("1'b" + token)
        elif token in ("(", ")", "^", "&", "|"):
            out.append(token)
        elif token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        else:
            raise ValueError(f"unknown term {token!r} in {function!r}")
    return " ".join(out).replace("~ ", "~")


def port_header(name, inputs, outputs):
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    return lines


def cell_model(cell):
    name = cell.args[0]
    pins = cell.children("pin")
    inputs = [pin.args[0] for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin.args[0] for pin in pins if pin.attributes.get("direction") == "output"]

    if cell.attributes.get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
        if sorted(inputs) != ["CLK", "ENA", "SE"] or outputs != ["GCLK"]:
            raise ValueError("clock gate with unexpected pins")
        return CLOCK_GATE.format(name=name)
    if cell.children("statetable"):
        raise ValueError("state table outside a clock gate")
    if any("three_state" in pin.attributes for pin in pins):
        raise ValueError("three-state output")

    lines = port_header(name, inputs, outputs)
    names = set(inputs)
    storage = cell.children("ff") + cell.children("latch")
    if len(storage) > 1:
        raise ValueError("more than one storage group")

    for group in storage:
        state, state_inverted = group.args
        names |= {state, state_inverted}
        if "clear" in group.attributes or "preset" in group.attributes:
            raise ValueError("asynchronous clear or preset")
        lines.append(f"  wire {state}, {state_inverted}, storage_data, storage_control;")
        if group.kind == "ff":
            data = group.attributes["next_state"]
            control = group.attributes["clocked_on"]
            primitive = "cell_model_ff"
        else:
            data = group.attributes["data_in"]
            control = group.attributes["enable"]
            primitive = "cell_model_latch"
        lines.append(f"  assign storage_data = {verilog_expression(data, names)};")
        lines.append(f"  assign storage_control = {verilog_expression(control, names)};")
        lines.append(f"  {primitive} u_state ({state}, storage_data, storage_control);")
        lines.append(f"  assign {state_inverted} = ~{state};")

    for pin in pins:
        if pin.attributes.get("direction") != "output":
            continue
        function = pin.attributes.get("function")
        if function is None:
            raise ValueError(f"output {pin.args[0]} has no function")
        lines.append(f"  assign {pin.args[0]} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    models = {}
    skipped = {}
    for path in options.liberty:
        for library in parse(path).children("library"):
            for cell in library.children("cell"):
                name = cell.args[0]
                if name in models or name in skipped:
                    continue
                try:
                    models[name] = cell_model(cell)
                except (ValueError, KeyError) as error:
                    skipped[name] = str(error)

    if not models:
        sys.exit("no cell models were generated")
    with open(options.out, "w") as out:
        out.write("// generated by scripts/reset_sim/gen_cell_models.py from these Liberty files:\n")
        for path in options.liberty:
            out.write(f"//   {path}\n")
        for name in sorted(skipped):
            out.write(f"// no model for {name}: {skipped[name]}\n")
        out.write("\n`timescale 1ps/1ps\n\n")
        out.write(PRIMITIVES)
        for name in sorted(models):
            out.write("\n" + models[name])
    print(f"{len(models)} cell models written to {options.out}, {len(skipped)} cells without a model")


if __name__ == "__main__":
    main()
