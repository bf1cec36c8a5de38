# Bad inputs for scripts/check_views.py: a copy of the abstract with tone_valid
# moved from the east edge to the west edge at y = 70 um, and a copy of a timing
# model with the setup arcs of smp_data[0] made 20 ps longer.
# Usage: python3 spoil_views.py LEF OUT_LEF LIBERTY OUT_LIBERTY

import re
import sys

lef_in, lef_out, liberty_in, liberty_out = sys.argv[1:5]

lef = open(lef_in).read()
pin = re.search(r"  PIN tone_valid\n.*?  END tone_valid\n", lef, re.S)
rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", pin.group(0))
x1, y1, x2, y2 = (float(value) for value in rect.groups())
moved = pin.group(0).replace(rect.group(0), f"RECT  0 70 {x2 - x1:.3f} {70 + y2 - y1:.3f} ;")
open(lef_out, "w").write(lef.replace(pin.group(0), moved))
print(f"moved tone_valid from x {x1:g} to the west edge at y = 70 um in {lef_out}")

liberty = open(liberty_in).read()
start = liberty.index('pin("smp_data[0]")')
end = liberty.index("\n    }", start)
group = liberty[start:end]
setup = re.search(r"timing_type : setup_rising;.*?(?=timing\(\)|$)", group, re.S)
shifted = re.sub(r'values\("([-\d.]+)"\)', lambda value: f'values("{float(value.group(1)) + 20:.5f}")', setup.group(0))
open(liberty_out, "w").write(liberty[:start] + group.replace(setup.group(0), shifted) + liberty[end:])
print(f"setup arcs of smp_data[0] 20 ps longer in {liberty_out}")
