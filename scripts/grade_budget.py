#!/usr/bin/env python3
"""Setup slack of a sign-off run's layout, re-based to another clock period and grouped.

A setup slack moves by exactly the change of the period when nothing else changes: the port budgets
are fixed times, the uncertainty and derates do not scale with the period, and no path has a
multicycle. This reads the setup ends of one mode and corner from a sign-off run's timing table and
prints, for each group of ends (register to register, input to register, register to output, by the
unit that holds the end), the count, the worst slack as run and at the new period, and how many ends
miss there. A table that holds no setup ends, or a line that can't be read, stops it.
"""
import argparse
import collections
import pathlib
import re
import sys


def unit_of(pin):
    """The unit of an end or start: the tile's or block's first instance level, or 'port'."""
    if "/" not in pin and not re.search(r"\$_|\.|\[", pin.split("/")[0]) and not pin.startswith("u_"):
        return "port"
    name = pin.split("/")
    # a flat name of a hierarchical register: u_unit.sub.reg[3]$_DFF_P_/D
    head = name[0]
    if head.startswith("u_tile["):
        head = name[1] if len(name) > 1 else head
    match = re.match(r"(u_[A-Za-z0-9_]+)", head)
    return match.group(1) if match else "top"


def is_port(pin, ports):
    return pin in ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=pathlib.Path, help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--period-ns", type=float, required=True, help="the period of the grade, in ns")
    parser.add_argument("--worst", type=int, default=10, help="ends to list, worst first")
    args = parser.parse_args()

    period = None
    ports = set()
    ends = []
    for number, line in enumerate(args.table.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "sdc" and fields[1] == "create_clock":
            period = float(fields[fields.index("-period") + 1])
        elif kind == "port":
            if len(fields) < 2:
                sys.exit(f"{args.table}:{number}: a port line without a name")
            ports.add(fields[1])
        elif kind == "slack" and fields[1] == "max":
            if len(fields) != 7 or fields[2] not in ("setup", "output setup"):
                sys.exit(f"{args.table}:{number}: unknown kind of setup line: {line}")
            try:
                ends.append((float(fields[4]), fields[5], fields[6]))
            except ValueError:
                sys.exit(f"{args.table}:{number}: unreadable slack line: {line}")
    if period is None:
        sys.exit(f"{args.table}: no create_clock line, so the run's period is unknown")
    if not ends:
        sys.exit(f"{args.table}: no setup ends")

    shift = args.period_ns - period
    groups = collections.defaultdict(list)
    for slack, end, start in ends:
        end_port = end in ports
        start_port = start in ports
        kind = "in2out" if end_port and start_port else "reg2out" if end_port else "in2reg" if start_port else "reg2reg"
        unit = unit_of(start if end_port else end)
        groups[(kind, unit)].append(slack)

    print(f"# {args.table}: period {period:.4f} ns, re-based to {args.period_ns:.4f} ns ({shift * 1000:+.1f} ps)")
    print(f"{'group':<12} {'unit':<28} {'ends':>6} {'worst_ps':>9} {'at_new_ps':>10} {'miss':>6}")
    total_miss = 0
    for (kind, unit), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        worst = min(slacks)
        miss = sum(1 for slack in slacks if slack + shift < 0)
        total_miss += miss
        print(f"{kind:<12} {unit:<28} {len(slacks):>6} {worst * 1000:>9.1f} {(worst + shift) * 1000:>10.1f} {miss:>6}")
    print(f"total {len(ends)} setup ends, {total_miss} miss at {args.period_ns:.4f} ns")
    print(f"worst ends at {args.period_ns:.4f} ns:")
    for slack, end, start in sorted(ends)[: args.worst]:
        print(f"  {(slack + shift) * 1000:7.1f} ps  {start} -> {end}")


if __name__ == "__main__":
    main()
