#!/usr/bin/env python3
"""Inputs of the scan shift simulation, and a trace of the chains in the netlist.

Exit status 2 means that the inputs cannot be simulated, and 1 that the
netlist's scan connections differ from the chain list.
"""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
FAB_CHAIN = 15
TOP = "lecce_rfe"

# ports that the testbench drives itself
DRIVEN = {"core_clk", "fab_clk", "scan_en", "test_mode", "core_rst_n", "fab_rst_n", "scan_in"}

CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*([^(){}]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+?)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7")


class Unusable(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_chains(path):
    if not path.is_file():
        raise Unusable(f"no chain list {path}")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) != 4 or not fields[1].isdigit() or not fields[3].isdigit():
                raise Unusable(f"{path}:{number}: expected 'chain INDEX CLOCK LENGTH', read '{line}'")
            index = int(fields[1])
            if index in chains:
                raise Unusable(f"{path}:{number}: chain {index} listed twice")
            current = chains[index] = {"clock": fields[2], "length": int(fields[3]), "flops": []}
        elif current is None or len(fields) != 1:
            raise Unusable(f"{path}:{number}: unexpected line '{line}'")
        else:
            current["flops"].append(line.replace("\\", ""))

    if sorted(chains) != list(range(CHAINS)):
        raise Unusable(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    seen = set()
    for index, chain in sorted(chains.items()):
        clock = "fab_clk" if index == FAB_CHAIN else "core_clk"
        if chain["clock"] != clock:
            raise Unusable(f"chain {index} is listed on {chain['clock']}, but scan_in[{index}] belongs to {clock}")
        if chain["length"] <= 0:
            raise Unusable(f"chain {index} has length {chain['length']}")
        if chain["length"] != len(chain["flops"]):
            raise Unusable(f"chain {index} is listed with length {chain['length']} "
                           f"but names {len(chain['flops'])} flip-flops")
        repeated = seen.intersection(chain["flops"])
        if repeated:
            raise Unusable(f"chain {index} repeats {sorted(repeated)[0]} from an earlier chain")
        seen.update(chain["flops"])
    return chains


def read_netlist(path):
    if not path.is_file():
        raise Unusable(f"no netlist {path}")
    text = path.read_text()
    match = re.search(rf"^module\s+{TOP}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Unusable(f"{path} holds no module {TOP}")
    body = match.group(1)
    body = body[body.index(";") + 1:]

    ports, cells, aliases = [], {}, {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        port = PORT.match(statement)
        if port:
            width = None if port.group(2) is None else (int(port.group(3)), int(port.group(4)))
            for name in port.group(5).split(","):
                ports.append((port.group(1), width, net_name(name)))
            continue
        if re.match(r"^\s*(wire|tri|supply[01])\b", statement):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise Unusable(f"{path}: cannot read the statement '{statement.strip()[:80]}'")
        pins = {pin: net_name(net) for pin, net in PIN.findall(instance.group(3))}
        cells[net_name(instance.group(2))] = (instance.group(1), pins)
    return ports, cells, aliases


def trace(chains, ports, cells, aliases):
    """Returns the differences between the chain list and the netlist's SI connections."""
    inputs = set()
    for direction, width, name in ports:
        if direction == "input":
            if width is None:
                inputs.add(name)
            else:
                low, high = sorted(width)
                inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))

    drivers = {}
    for inst, (cell, pins) in cells.items():
        if SCAN_FLOP.match(cell) and "QN" in pins:
            drivers[pins["QN"]] = (inst, cell)
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in pins:
            drivers[pins["Y"]] = (inst, cell)

    def source(net):
        inverted = False
        for _ in range(1000):
            if net in inputs:
                return f"port {net}", inverted
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                return f"net {net}", inverted
            inst, cell = drivers[net]
            if SCAN_FLOP.match(cell):
                return inst, inverted
            inverted ^= bool(INVERTER.match(cell))
            net = cells[inst][1].get("A", "")
        return f"net {net}", inverted

    problems = []
    for index, chain in sorted(chains.items()):
        missing = [flop for flop in chain["flops"] if flop not in cells or not SCAN_FLOP.match(cells[flop][0])]
        if missing:
            problems.append(f"chain {index}: {len(missing)} listed flip-flops are no scan flip-flops "
                            f"of the netlist, first {missing[0]}")
            continue
        expected = f"port scan_in[{index}]"
        links = [(cells[flop][1].get("SI", ""), f"SI of {flop}") for flop in chain["flops"]]
        links.append((f"scan_out[{index}]", f"port scan_out[{index}]"))
        wrong = 0
        for position, (net, pin) in enumerate(links):
            found, inverted = source(net)
            if found != expected or inverted:
                wrong += 1
                if wrong <= 3:
                    how = " through an odd number of inverters" if inverted else ""
                    problems.append(f"chain {index}: {pin} (position {position}) is driven from {found}{how}, "
                                    f"expected {expected}")
            if position < len(chain["flops"]):
                expected = chain["flops"][position]
        if wrong > 3:
            problems.append(f"chain {index}: {wrong - 3} more connections differ from the list")
    return problems


def write(path, text):
    """Writes only a changed file, so that the simulation models are not built again for nothing."""
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--models", type=Path, nargs="+", required=True,
                        help="Verilog files whose modules model the cells")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        ports, cells, aliases = read_netlist(args.netlist)
        modelled = set()
        for path in args.models:
            if not path.is_file():
                raise Unusable(f"no cell models {path}")
            modelled.update(re.findall(r"^module\s+([\w$]+)", path.read_text(), re.M))
        used = {cell for cell, _ in cells.values()}
        gates = sorted(cell for cell in used if cell.startswith("ICG"))
        unmodelled = sorted(used - modelled - set(gates))
        if unmodelled:
            raise Unusable(f"no simulation model for {', '.join(unmodelled)}")
        names = {name for _, _, name in ports}
        if not {"scan_in", "scan_out"} | DRIVEN <= names:
            raise Unusable(f"{TOP} lacks the ports {sorted(({'scan_in', 'scan_out'} | DRIVEN) - names)}")
    except Unusable as error:
        print(f"FAIL scan shift inputs: {error}")
        return 2

    args.out.mkdir(parents=True, exist_ok=True)
    write(args.out / "lengths.txt",
          "".join(f"{chains[index]['length']}\n" for index in range(CHAINS)))

    declarations = ["// written by scripts/scan/prepare_shift.py from the ports of the netlist"]
    zeros = []
    for direction, width, name in ports:
        vector = "" if width is None else f" [{width[0]}:{width[1]}]"
        declarations.append(f"logic{vector} {name};")
        if direction == "input" and name not in DRIVEN:
            zeros.append(f"    {name} = '0;")
    declarations += ["", "initial begin", *zeros, "end", ""]
    write(args.out / "scan_ports.svh", "\n".join(declarations))

    write(args.out / "clock_gates.v",
          "// written by scripts/scan/prepare_shift.py, one model for each clock gate in use\n"
          + "".join(CLOCK_GATE.format(name=name) for name in gates))

    total = sum(chain["length"] for chain in chains.values())
    print(f"chain list: {CHAINS} chains, {total} flip-flops; netlist: {len(cells)} cells, "
          f"{len(used)} cell types, {len(gates)} clock gate types")

    problems = trace(chains, ports, cells, aliases)
    for problem in problems:
        print(f"FAIL trace {problem}")
    if problems:
        return 1
    print(f"trace: every SI, scan_in and scan_out connection of the {CHAINS} chains is as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
