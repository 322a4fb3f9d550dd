#!/usr/bin/env python3
"""Anchors of a level's spare modules, in every band of rows that its macros leave free across the core.

Each band takes a row of anchors along its length at its mid-height, or two rows where it is tall; with --stagger, every second
band shifts its row by half a pitch. The insertion reads the Tcl file, the plan the JSON file.
"""
import argparse
import json
import math
import re
import sys

import numpy

from spare_check import read_def as read_components


def read_def(path):
    units = 1000
    die = core_rows = None
    rows = []
    macros = []
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            nums = [int(v) for v in re.findall(r"-?\d+", line)]
            die = [v / units for v in nums[:4]]
        elif line.startswith("ROW "):
            fields = line.split()
            x, y = int(fields[3]) / units, int(fields[4]) / units
            count, step = int(fields[7]), int(fields[11]) / units
            rows.append((x, y, x + count * step))
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and not match.group(2).endswith(("_R", "_L", "_SL")):
                macros.append((match.group(2), int(match.group(4)) / units, int(match.group(5)) / units))
    if die is None or not rows:
        raise SystemExit("spare_grid: %s has no die area or no rows" % path)
    return die, rows, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="abstracts of the level's macros")
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--per-band", type=int, help="anchors in each band")
    parser.add_argument("--pitch", type=float, help="longest step between anchors along a band")
    parser.add_argument("--stagger", action="store_true")
    parser.add_argument("--edge", type=float, help="distance of the first and last anchors from the rows' ends")
    parser.add_argument("--split", type=float, help="bands taller than this take two rows of anchors")
    parser.add_argument("--reach", help="the reach of each logic master, from spare_plan.py, to fill the grid's gaps")
    parser.add_argument("--level", help="the level's name in the reach file")
    parser.add_argument("--spread", type=float, default=5.0, help="distance of a module's cells from its anchor")
    parser.add_argument("--mix", nargs="+", required=True, help="masters of a module")
    parser.add_argument("--tie", required=True)
    parser.add_argument("--start", required=True, help="the routed database that takes the spares")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    if (args.per_band is None) == (args.pitch is None):
        raise SystemExit("spare_grid: give --per-band or --pitch")

    die, rows, macros = read_def(args.def_path)
    sizes = {}
    for path in args.lef:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    blocked = []
    for master, x, y in macros:
        if master not in sizes:
            raise SystemExit("spare_grid: no size given for macro %s" % master)
        blocked.append((y, y + sizes[master][1]))
    blocked.sort()

    # bands of rows clear of every macro
    row_ys = sorted(set(y for _, y, _ in rows))
    left = min(x for x, _, _ in rows)
    right = max(x1 for _, _, x1 in rows)
    bands = []
    for y in row_ys:
        top = y + args.row_height
        if any(y0 < top and y < y1 for y0, y1 in blocked):
            continue
        if bands and abs(bands[-1][1] - y) < 1e-6:
            bands[-1][1] = top
        else:
            bands.append([y, top])

    width = right - left
    count = args.per_band or math.ceil(width / args.pitch)
    step = width / count
    anchors = []
    for index, (y0, y1) in enumerate(bands):
        shift = step / 4 if args.stagger else 0.0
        shift = shift if index % 2 else -shift
        if args.split and y1 - y0 > args.split:
            ys = [y0 + (y1 - y0) / 4, y0 + 3 * (y1 - y0) / 4]
        else:
            ys = [(y0 + y1) / 2]
        for y in ys:
            for k in range(count):
                if args.edge is not None and count > 1:
                    x = left + args.edge + k * (width - 2 * args.edge) / (count - 1)
                else:
                    x = left + (k + 0.5) * step + shift
                anchors.append((round(x, 3), round(y, 3)))

    # modules beside the cells that the grid leaves beyond their reach, the weakest first
    base = len(anchors)
    if args.reach:
        reach = json.load(open(args.reach))["levels"][args.level]["reach_um"]
        units, cells, _ = read_components(args.def_path)
        logic = [(x / units, y / units, master) for master, x, y in cells.values() if master in reach]
        missing = [master for master, _, _ in cells.values() if master.endswith(("_R", "_L", "_SL"))
                   and not re.match(r"(FILLER|TAPCELL|DECAP|TIE)", master) and master not in reach]
        if missing:
            raise SystemExit("spare_grid: no reach for %s" % " ".join(sorted(set(missing))))
        points = numpy.array([(x, y) for x, y, _ in logic])
        limits = numpy.array([reach[master] - args.spread for _, _, master in logic])
        placed = numpy.array(anchors) if anchors else numpy.zeros((0, 2))

        def uncovered(places):
            if not len(places):
                return numpy.arange(len(points))
            nearest = numpy.abs(points[:, None, :] - places[None, :, :]).sum(axis=2).min(axis=1)
            return numpy.where(nearest > limits)[0]

        left_over = uncovered(placed)
        while len(left_over):
            worst = left_over[numpy.argmin(limits[left_over])]
            x0, y0 = points[worst]
            band = min(bands, key=lambda b: max(b[0] - y0, y0 - b[1], 0.0))
            best = None
            for dx in numpy.linspace(-8.0, 8.0, 9):
                for dy in numpy.linspace(-6.0, 6.0, 7):
                    candidate = numpy.array([min(max(x0 + dx, left + args.spread), right - args.spread),
                                             min(max(y0 + dy, band[0] + args.row_height), band[1] - args.row_height)])
                    covered = int((numpy.abs(points[left_over] - candidate).sum(axis=1) <= limits[left_over]).sum())
                    if best is None or covered > best[0]:
                        best = (covered, candidate)
            if best[0] == 0:
                raise SystemExit("spare_grid: no module can reach the cell at %.2f %.2f" % (x0, y0))
            anchor = (round(float(best[1][0]), 3), round(float(best[1][1]), 3))
            anchors.append(anchor)
            placed = numpy.vstack([placed, best[1]])
            left_over = uncovered(placed)
        worst_margin = float((limits - numpy.abs(points[:, None, :] - placed[None, :, :]).sum(axis=2).min(axis=1)).min())
        print("spare_grid: %d anchors on the grid, %d beside weak drivers, least margin %.1f um"
              % (base, len(anchors) - base, worst_margin))

    with open(args.json, "w") as handle:
        json.dump({"bands": bands, "anchors": anchors, "grid_anchors": base, "mix": args.mix, "tie": args.tie},
                  handle, indent=1)
        handle.write("\n")
    with open(args.tcl, "w") as handle:
        handle.write("set spare_start %s\n" % args.start)
        handle.write("set spare_anchors {%s}\n" % " ".join("{%s %s}" % anchor for anchor in anchors))
        handle.write("set spare_mix {%s}\n" % " ".join(args.mix))
        handle.write("set spare_tie %s\n" % args.tie)
    print("spare_grid: %d bands, %d anchors, %d cells a module" % (len(bands), len(anchors), len(args.mix)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
