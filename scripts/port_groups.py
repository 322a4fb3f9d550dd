#!/usr/bin/env python3
"""Worst setup and hold slack of each port group, side by side for several sign-off runs.

Reads timing/func/SS/sta.tsv (setup) and timing/func/FF/sta.tsv (hold) of each run, and takes for a
group the worst slack over the ends listed with a port as start or end, as sign-off lists them (the
worst path of each end). Prints an RST list-table. A run without either table, or a group that a run
lacks, stops it.
"""
import argparse
import collections
import pathlib
import re
import sys

WIDE = ("eq", "dm", "err", "sym")


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    head = base.split("_")[0]
    if head in WIDE and not base.endswith("valid"):
        return f"{head}_*"
    return base


def worst_by_group(table, side):
    lines = table.read_text().splitlines()
    ports = {line.split("\t")[1] for line in lines if line.startswith("port\t")}
    worst = collections.defaultdict(lambda: float("inf"))
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            if len(fields) != 7:
                sys.exit(f"{table}:{number}: unreadable slack line")
            slack, end, start = float(fields[4]), fields[5], fields[6]
            for pin in (end, start):
                if pin in ports:
                    group = group_of(pin)
                    worst[group] = min(worst[group], slack)
    if not worst:
        sys.exit(f"{table}: no {side} slack at a port")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", metavar=("LABEL", "SIGNOFF_DIR"), required=True)
    args = parser.parse_args()

    columns = []
    for label, folder in args.run:
        folder = pathlib.Path(folder)
        tables = {side: folder / "timing" / "func" / corner / "sta.tsv" for side, corner in (("max", "SS"), ("min", "FF"))}
        for table in tables.values():
            if not table.is_file():
                sys.exit(f"{table}: missing")
        columns.append((label, {side: worst_by_group(table, side) for side, table in tables.items()}))

    groups = sorted(set().union(*(set(found["max"]) | set(found["min"]) for _, found in columns)))
    print(".. list-table::\n   :header-rows: 1\n\n   * - Port group")
    for side, name in (("max", "Setup at SS"), ("min", "Hold at FF")):
        for label, _ in columns:
            print(f"     - {name}, {label} (ps)")
    for group in groups:
        print(f"   * - ``{group}``")
        for side in ("max", "min"):
            for label, found in columns:
                if group not in found[side]:
                    sys.exit(f"{label}: no {side} slack for {group}")
                print(f"     - {found[side][group] * 1000:+.1f}")


if __name__ == "__main__":
    main()
