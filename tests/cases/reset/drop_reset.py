#!/usr/bin/env python3
"""Copy a gate-level netlist of lecce_rfe with one output register made reset-less.

The flip-flop that drives the named output port, through buffers, inverters
and module ports, keeps its own value while rst_n is low instead of loading
its reset value. The netlist may be hierarchical (synthesis) or flat (after
placement), and in both the register's scope must hold a net named rst_n.
"""

import argparse
import re
import sys

CELL = re.compile(r"\w+_ASAP7_75t_\w+$")
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*)\)\s*$", re.S)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    sys.exit(f"drop_reset: {message}")


class Module:
    def __init__(self, name, start, end, text):
        self.name = name
        self.start = start
        self.end = end
        self.text = text
        self.outputs = set()
        for declaration in re.findall(r"^\s*output\s+([^;]*);", text, re.M):
            declaration = re.sub(r"\[[^\]]*\]", " ", declaration)
            self.outputs.update(word.strip() for word in declaration.split(",") if word.strip())
        self.instances = []
        self.aliases = {}
        offset = 0
        for statement in text.split(";"):
            match = STATEMENT.match(ATTRIBUTE.sub(" ", statement))
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                connections = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
                self.instances.append((match.group(1), match.group(2).strip(), connections, offset, statement))
            assign = re.match(r"\s*assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)\s*$", ATTRIBUTE.sub(" ", statement))
            if assign:
                self.aliases[assign.group(1).strip()] = assign.group(2).strip()
            offset += len(statement) + 1


def read_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\\\S+|\w+)\s*\(.*?^endmodule", text, re.S | re.M):
        name = match.group(1)
        modules[name] = Module(name, match.start(), match.end(), match.group(0))
    return modules


def find_register(modules, top, port):
    module = modules[top]
    net = port
    for _ in range(64):
        if net in module.aliases:
            net = module.aliases[net]
            continue
        driver = None
        for cell, name, connections, offset, statement in module.instances:
            for pin, connected in connections.items():
                if connected != net:
                    continue
                if CELL.match(cell) and pin in CELL_OUTPUTS:
                    driver = (cell, name, connections, offset, statement, pin)
                elif cell in modules and pin in modules[cell].outputs:
                    driver = (cell, name, connections, offset, statement, pin)
        if driver is None:
            fail(f"no driver of {net} in {module.name}")
        cell, name, connections, offset, statement, pin = driver
        if cell in modules:
            module = modules[cell]
            net = pin
        elif re.match(r"(DFF|SDF)", cell):
            return module, driver
        elif re.match(r"(BUF|INV|HB)", cell):
            net = connections["A"]
        else:
            fail(f"{port} is driven through {cell} {name}, not a buffer or inverter")
    fail(f"gave up tracing {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--port", default="tone_valid")
    parser.add_argument("--top", default="lecce_rfe")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    modules = read_modules(text)
    if options.top not in modules:
        fail(f"no module {options.top} in {options.netlist}")

    module, (cell, name, connections, offset, statement, pin) = find_register(modules, options.top, options.port)
    if not re.search(r"^\s*(input|wire)\b[^;]*\brst_n\b", module.text, re.M):
        fail(f"no rst_n net in {module.name}")

    data = connections["D"]
    state = connections["QN"] if "QN" in connections else None
    if state is None:
        fail(f"{name} has no QN pin")
    new_statement = re.sub(r"\.D\s*\(\s*" + re.escape(data) + r"\s*\)", ".D(reset_less_d)", statement, count=1)
    held = (f"\n  wire reset_less_d;\n"
            f"  assign reset_less_d = rst_n ? {data} : ~{state} ;")

    body = module.text
    body = body[:offset] + held + new_statement + body[offset + len(statement):]
    with open(options.copy, "w") as handle:
        handle.write(text[:module.start] + body + text[module.end:])
    print(f"{options.port}: register {name.strip()} ({cell}) in {module.name} holds its value in reset")


if __name__ == "__main__":
    main()
