# Bad input for scripts/scan/scan_shift.sh: a copy of the stitched netlist in
# which the flip-flops at positions 100 and 104 of chain 3 have swapped their
# SI connections. The chain then skips positions 100 to 103, which close a
# loop of their own, so scan_out[3] returns the pattern 4 shifts early.
# Usage: python3 swap_scan_inputs.py NETLIST CHAIN_LIST OUT_NETLIST
# Prints the failure line that the simulation must report.

import re
import sys
from pathlib import Path

CHAIN = 3
FIRST, SECOND = 100, 104

netlist, chain_list, out = (Path(arg) for arg in sys.argv[1:4])

flops = []
length = None
current = None
for line in chain_list.read_text().splitlines():
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "chain":
        current = int(fields[1])
        if current == CHAIN:
            length = int(fields[3])
    elif current == CHAIN:
        flops.append(line.strip().replace("\\", ""))
if length is None or len(flops) <= SECOND:
    sys.exit(f"chain {CHAIN} of {chain_list} is too short to swap positions {FIRST} and {SECOND}")

text = netlist.read_text()


def statement(name):
    """Span of the instance's connection list in the netlist text."""
    for pattern in (re.escape("\\" + name) + r"\s", re.escape(name) + r"\s"):
        match = re.search(r"^\s*\S+\s+" + pattern + r"\s*\(", text, re.M)
        if match:
            return match.end(), text.index(";", match.end())
    sys.exit(f"{name} is not in {netlist}")


def scan_input(span):
    match = re.search(r"\.SI\(\s*(\\\S+\s|[^\s()]+)\s*\)", text[span[0]:span[1]])
    if not match:
        sys.exit(f"no SI connection at offset {span[0]} of {netlist}")
    return span[0] + match.start(1), span[0] + match.end(1)


first = scan_input(statement(flops[FIRST]))
second = scan_input(statement(flops[SECOND]))
low, high = sorted((first, second))
text = (text[:low[0]] + text[high[0]:high[1]] + text[low[1]:high[0]]
        + text[low[0]:low[1]] + text[high[1]:])
out.write_text(text)

print(f"FAIL chain {CHAIN} (core_clk): listed with {length} flip-flops, "
      f"but the pattern returns after {length - (SECOND - FIRST)} shifts")
