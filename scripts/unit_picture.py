#!/usr/bin/env python3
"""Placement picture with the cells coloured by unit.

Run with `openroad -python -exit scripts/unit_picture.py ODB PNG`. Each cell
is drawn in the colour of the first level of its instance name (the unit that
synthesis kept), SRAM macros are dark grey, and cells that the flow added at
the top level are light grey. The legend is printed.
"""

import struct
import sys
import zlib

import odb
from openroad import Design, Tech

# units of the data flow, upstream first
UNITS = [
    ("u_ingest", (230, 25, 75)),
    ("u_lb", (245, 130, 48)),
    ("u_load", (255, 200, 25)),
    ("u_fft", (60, 180, 75)),
    ("u_tm", (70, 240, 240)),
    ("u_split", (0, 130, 200)),
    ("u_seq", (145, 30, 180)),
    ("u_feq", (240, 50, 230)),
    ("u_fq", (128, 0, 0)),
    ("u_tone_out", (170, 110, 40)),
    ("u_regs", (0, 0, 128)),
    ("u_ahb", (128, 128, 0)),
    ("u_passthru", (0, 128, 128)),
]
OTHER = (190, 190, 190)
MACRO = (80, 80, 80)
EMPTY = (255, 255, 255)
WIDTH = 900


def unit_colour(name):
    head = name.split("/", 1)[0] if "/" in name else ""
    for prefix, colour in UNITS:
        if head.startswith(prefix):
            return prefix, colour
    return "(flow and top level)", OTHER


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_picture.py ODB PNG")
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(EMPTY * (WIDTH * height))
    counts = {}

    def fill(box, colour):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(WIDTH - 1, max(x0, int((box.xMax() - die.xMin()) * scale) - 1))
        y0 = max(0, int((box.yMin() - die.yMin()) * scale))
        y1 = min(height - 1, max(y0, int((box.yMax() - die.yMin()) * scale) - 1))
        for y in range(y0, y1 + 1):
            row = (height - 1 - y) * WIDTH
            for x in range(x0, x1 + 1):
                pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO)
            continue
        if master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        unit, colour = unit_colour(inst.getName())
        counts[unit] = counts.get(unit, 0) + 1
        fill(inst.getBBox(), colour)

    write_png(sys.argv[2], pixels, WIDTH, height)
    for prefix, colour in UNITS + [("(flow and top level)", OTHER)]:
        print(f"unit_picture: {prefix:22s} rgb{colour} {counts.get(prefix, 0)} cells")


main()
