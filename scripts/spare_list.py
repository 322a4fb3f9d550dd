#!/usr/bin/env python3
"""Lists the spare cells of routed levels for a later ECO: name, kind, level, module and place."""
import argparse
import csv
import re
import sys

from spare_check import read_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="spares that a change has taken, with the net that each drives")
    args = parser.parse_args()
    used = {}
    if args.used:
        used = {row["name"]: row["drives"] for row in csv.DictReader(open(args.used))}
    rows = []
    for level, path in args.level:
        units, cells, _ = read_def(path)
        for name, (master, x, y) in sorted(cells.items()):
            match = re.match(r"(spare_\d+)_", name)
            if not match:
                continue
            kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
            row = [name, kind, master, level, match.group(1), "%.3f" % (x / units), "%.3f" % (y / units)]
            if args.used:
                row.append("used, drives %s" % used.pop(name) if name in used else "free")
            rows.append(row)
        if not any(row[3] == level for row in rows):
            print("spare_list: %s holds no spare" % path, file=sys.stderr)
            return 1
    if used:
        print("spare_list: used spares %s are not in the layouts" % " ".join(sorted(used)), file=sys.stderr)
        return 1
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "kind", "master", "level", "module", "x_um", "y_um"] + (["state"] if args.used else []))
        writer.writerows(rows)
    print("spare_list: %d cells in %s" % (len(rows), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
