#!/usr/bin/env python3

import argparse
import re
import struct
import sys
import zlib

ADDED = (220, 40, 40)
KEPT = (150, 150, 150)
FILL = (235, 235, 235)
BLOCK = (90, 130, 200)
GROUND = (255, 255, 255)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    units = None
    placed = []
    inside = False
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        pending += line
        if not line.rstrip().endswith(";"):
            continue
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending, re.S)
        pending = ""
        if match:
            placed.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(3)), int(match.group(4)),
                           match.group(5)))
    if units is None:
        sys.exit(f"{path}: no DEF units")
    return units, placed


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="cells that an ECO added, over the placement around them")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--record", required=True, help="eco_cells.txt of the ECO stage")
    parser.add_argument("--margin", type=float, default=6.0, help="um around the added cells")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels an um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    added = {line.split()[2] for line in open(args.record) if line.startswith("added ")}
    if not added:
        sys.exit(f"{args.record}: no added cell")
    sizes = macro_sizes(args.lef)
    units, placed = components(args.layout)

    cells = []
    for name, master, x, y, orient in placed:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, x / units, y / units, width, height))
    found = [cell for cell in cells if cell[0] in added]
    if len(found) != len(added):
        sys.exit(f"{len(added) - len(found)} added cells are not in {args.layout}")

    left = min(cell[2] for cell in found) - args.margin
    bottom = min(cell[3] for cell in found) - args.margin
    right = max(cell[2] + cell[4] for cell in found) + args.margin
    top = max(cell[3] + cell[5] for cell in found) + args.margin
    width = int((right - left) * args.scale)
    height = int((top - bottom) * args.scale)
    pixels = bytearray(GROUND * (width * height))

    def paint(cell, colour):
        name, master, x, y, cell_width, cell_height = cell
        x0 = max(0, int((x - left) * args.scale))
        x1 = min(width, int((x + cell_width - left) * args.scale))
        y0 = max(0, int((top - y - cell_height) * args.scale))
        y1 = min(height, int((top - y) * args.scale))
        for row in range(y0, y1):
            for column in range(x0, max(x0, x1 - 1)):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    for cell in cells:
        if cell[0] in added:
            continue
        if cell[2] > right or cell[2] + cell[4] < left or cell[3] > top or cell[3] + cell[5] < bottom:
            continue
        if cell[1].startswith(("FILLER", "TAPCELL")):
            paint(cell, FILL)
        elif cell[1] in ("cpr_tile",):
            paint(cell, BLOCK)
        else:
            paint(cell, KEPT)
    for cell in found:
        paint(cell, ADDED)

    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {len(found)} added cells in {right - left:.1f} x {top - bottom:.1f} um")


if __name__ == "__main__":
    main()
