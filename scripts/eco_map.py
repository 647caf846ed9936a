#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser(description="picture of the cells that an ECO added and removed, on the die and its "
                                 "blocks")
parser.add_argument("def_file", metavar="DEF", help="layout after the ECO")
parser.add_argument("--start", metavar="DEF", required=True, help="layout before the ECO")
parser.add_argument("--lef", action="append", default=[], help="LEF of a block whose outline is drawn")
parser.add_argument("--width", type=int, default=520)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

component_pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                               re.M)


def read(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    components = {}
    for name, master, x, y in component_pattern.findall(text[start:end]):
        components[name] = (master, int(x), int(y))
    return units, die, components


units, die, after = read(arguments.def_file)
_, _, before = read(arguments.start)
scale = arguments.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = [[(250, 250, 250)] * arguments.width for _ in range(height)]


def spot(x, y, colour, size):
    column = int((x - die[0]) * scale)
    row = height - 1 - int((y - die[1]) * scale)
    for r in range(row - size, row + size + 1):
        for c in range(column - size, column + size + 1):
            if 0 <= r < height and 0 <= c < arguments.width:
                pixels[r][c] = colour


# block outlines
sizes = {}
for path in arguments.lef:
    for name, width, height_um in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(),
                                           re.S):
        sizes[name] = (float(width) * units, float(height_um) * units)
for name, (master, x, y) in after.items():
    if master in sizes:
        width, block_height = sizes[master]
        steps = int(2 * (width + block_height) * scale) + 1
        for step in range(steps):
            for edge_x, edge_y in ((x + width * step / steps, y), (x + width * step / steps, y + block_height),
                                   (x, y + block_height * step / steps), (x + width, y + block_height * step / steps)):
                spot(edge_x, edge_y, (120, 120, 120), 0)
# fill and decap cells are placed anew by every ECO and are left out
physical = ("FILLER", "DECAP", "TAPCELL")
added = [(x, y) for name, (master, x, y) in after.items() if name not in before and not master.startswith(physical)]
removed = [(x, y) for name, (master, x, y) in before.items() if name not in after and not master.startswith(physical)]
for x, y in removed:
    spot(x, y, (40, 90, 220), 1)
for x, y in added:
    spot(x, y, (220, 40, 40), 1)

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", arguments.width, height, 8, 2, 0, 0, 0)) + \
    chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(arguments.out, "wb").write(png)
print("eco map: %d cells added in red, %d removed in blue" % (len(added), len(removed)))
