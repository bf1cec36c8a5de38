#!/usr/bin/env python3
"""Bins the detailed router's markers of 5_route_drc.rpt.

Run with `openroad -python -exit scripts/route_markers.py REPORT ODB OUTDIR`.
Writes markers.txt (type and layer, position against the M5 straps, what the
marker is between, masters under each marker and masters named in it) and
markers.png (M2 markers over the die in 2 um bins, darker for more).
"""

import collections
import os
import re
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

MARKER = re.compile(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")
POWER = {"net:VDD", "net:VSS"}


def read_markers(path):
    markers = []
    current = None
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                current = {"type": line.split(":", 1)[1].strip(), "sources": []}
            elif "srcs:" in line:
                current["sources"] = line.split("srcs:", 1)[1].split()
            elif "bbox" in line:
                match = MARKER.search(line)
                if current is None or match is None:
                    sys.exit(f"route_markers: unparsed line: {line.rstrip()}")
                x0, y0, x1, y1 = map(float, match.groups()[:4])
                current.update(x=(x0 + x1) / 2, y=(y0 + y1) / 2, layer=match.group(5))
                markers.append(current)
                current = None
            elif line.strip():
                sys.exit(f"route_markers: unparsed line: {line.rstrip()}")
    return markers


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: route_markers.py REPORT ODB OUTDIR")
    report, database, out_dir = sys.argv[1:]
    markers = read_markers(report)
    if not markers:
        sys.exit("route_markers: no markers read")
    os.makedirs(out_dir, exist_ok=True)

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # instances in 2 um bins
    step = 2.0
    bins = collections.defaultdict(list)
    instances = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        box = inst.getBBox()
        instances[master.getName()] += 1
        for i in range(int(box.xMin() / dbu / step), int(box.xMax() / dbu / step) + 1):
            for j in range(int(box.yMin() / dbu / step), int(box.yMax() / dbu / step) + 1):
                bins[(i, j)].append(inst)

    # M5 strap pairs of the core grid
    strap_xs = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "M5" and wire.getDY() > wire.getDX():
                    strap_xs.append((wire.xMin() / dbu, wire.xMax() / dbu))
    strap_xs.sort()

    def near_strap(x, margin=0.1):
        low, high = 0, len(strap_xs)
        while low < high:
            middle = (low + high) // 2
            if strap_xs[middle][1] + margin < x:
                low = middle + 1
            else:
                high = middle
        return low < len(strap_xs) and strap_xs[low][0] - margin <= x

    kinds = collections.Counter()
    at_straps = collections.Counter()
    with_power = collections.Counter()
    under = collections.Counter()
    between = collections.Counter()
    named = collections.Counter()
    counted = 0
    for marker in markers:
        key = (marker["type"], marker["layer"])
        kinds[key] += 1
        cells = [source[5:] for source in marker["sources"] if source.startswith("inst:")]
        if POWER & set(marker["sources"]):
            between[(marker["layer"], "a supply net")] += 1
        elif cells:
            between[(marker["layer"], "a cell's own shape")] += 1
        else:
            between[(marker["layer"], "signal wires only")] += 1
        for name in cells:
            inst = block.findInst(name)
            if inst is not None:
                named[(marker["layer"], inst.getMaster().getName())] += 1
        if near_strap(marker["x"]):
            at_straps[key] += 1
        if POWER & set(marker["sources"]):
            with_power[key] += 1
        if marker["layer"] != "M2":
            continue
        counted += 1
        X = marker["x"] * dbu
        Y = marker["y"] * dbu
        hits = {inst.getMaster().getName() for inst in bins[(int(marker["x"] / step), int(marker["y"] / step))]
                if inst.getBBox().xMin() <= X <= inst.getBBox().xMax() and inst.getBBox().yMin() <= Y <= inst.getBBox().yMax()}
        for name in hits or {"(no cell)"}:
            under[name] += 1.0 / max(1, len(hits))

    with open(os.path.join(out_dir, "markers.txt"), "w") as out:
        out.write(f"markers {len(markers)}, of them on M2 {counted}\n\n")
        out.write("type and layer                          markers  at M5 straps  with a supply net\n")
        for (kind, layer), count in kinds.most_common(25):
            out.write(f"{kind + ' ' + layer:38s} {count:8d} {at_straps[(kind, layer)]:13d} "
                      f"{with_power[(kind, layer)]:18d}\n")
        out.write("\nwhat each marker is between (first match of: a supply net, a cell's own shape)\n")
        for (layer, what), count in sorted(between.items(), key=lambda item: -item[1])[:15]:
            out.write(f"{layer:4s} {what:22s} {count:8d}\n")
        out.write("\nmasters named in M1 to M3 markers as a source (per 100 instances)\n")
        for (layer, name), count in sorted(named.items(), key=lambda item: -item[1])[:30]:
            if layer in ("M1", "M2", "M3"):
                out.write(f"{layer:4s} {name:30s} {count:8d} {100 * count / max(1, instances[name]):10.1f}\n")
        out.write("\nM2 markers by master under them (masters with 50 instances or more)\n")
        out.write("master                          instances  markers  per 100 instances\n")
        rows = sorted(((under[name] / count, name, count) for name, count in instances.items() if count >= 50),
                      reverse=True)
        for rate, name, count in rows:
            out.write(f"{name:30s} {count:10d} {under[name]:8.0f} {100 * rate:18.1f}\n")
        out.write(f"{'(no cell)':30s} {'':10s} {under['(no cell)']:8.0f}\n")

    # map of M2 markers in 2 um bins, 3 pixels each: white for none, black at
    # half the densest bin and above, macros in grey
    scale = 3
    width = int(die.dx() / dbu / step) + 1
    height = int(die.dy() / dbu / step) + 1
    grid = [[0] * width for _ in range(height)]
    for marker in markers:
        if marker["layer"] == "M2":
            grid[min(height - 1, int(marker["y"] / step))][min(width - 1, int(marker["x"] / step))] += 1
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    peak = max(max(row) for row in grid) or 1
    pixels = []
    for j in reversed(range(height)):
        row = []
        for i in range(width):
            x = (i + 0.5) * step * dbu
            y = (j + 0.5) * step * dbu
            if grid[j][i] == 0 and any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for b in macros):
                shade = 170
            else:
                shade = 255 - int(255 * min(1.0, grid[j][i] / (0.5 * peak)))
            row.extend([shade] * scale)
        pixels.extend([row] * scale)
    write_png(os.path.join(out_dir, "markers.png"), pixels)
    print(f"route_markers: {len(markers)} markers, {counted} on M2, written to {out_dir}")


main()
