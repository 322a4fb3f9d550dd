"""Holds the block's flat timing, with every tile's routed netlist and SPEF, to the clock and slack targets."""

import argparse
import re
import sys

LATENCY_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0

LEVEL_LINE = re.compile(r"^(top|tiles|all): (\d+) registers, late latency (-?[\d.]+) to (-?[\d.]+) ps, "
                        r"skew (-?[\d.]+) ps, early from (-?[\d.]+) ps, with derates (-?[\d.]+) ps$")
SLACK_LINE = re.compile(r"^setup slack (-?[\d.]+) ps, hold slack (-?[\d.]+) ps$")
CROSS_LINE = re.compile(r"^(top to tile|tile to top): setup slack (-?[\d.]+) ps, hold slack (-?[\d.]+) ps$")
CROSS_GROUPS = ("top to tile", "tile to top")


def read_report(path):
    levels = {}
    slacks = None
    crosses = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    for line in lines[:6]:
        match = LEVEL_LINE.match(line)
        if match:
            levels[match.group(1)] = {
                "registers": int(match.group(2)),
                "latency": float(match.group(4)),
                "skew": float(match.group(5)),
            }
            continue
        match = SLACK_LINE.match(line)
        if match:
            slacks = (float(match.group(1)), float(match.group(2)))
            continue
        match = CROSS_LINE.match(line)
        if match:
            crosses[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        raise ValueError(f"{path}: unparsed line '{line}'")
    if set(levels) != {"top", "tiles", "all"} or slacks is None:
        raise ValueError(f"{path}: the report lacks a level or the slack line")
    if set(crosses) != set(CROSS_GROUPS):
        raise ValueError(f"{path}: the report lacks the slack of a cross-level group")
    return levels, slacks, crosses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="CORNER=PATH of each flat timing report")
    args = parser.parse_args()
    misses = []
    try:
        for entry in args.reports:
            corner, path = entry.split("=", 1)
            levels, (setup, hold), crosses = read_report(path)
            every = levels["all"]
            print(f"FIGURE flat_latency_ps_{corner} {every['latency']:.1f}")
            print(f"FIGURE flat_skew_ps_{corner} {every['skew']:.1f}")
            print(f"FIGURE flat_setup_slack_ps_{corner} {setup:.1f}")
            print(f"FIGURE flat_hold_slack_ps_{corner} {hold:.1f}")
            for group in CROSS_GROUPS:
                name = group.replace(" ", "_")
                print(f"FIGURE flat_{name}_setup_ps_{corner} {crosses[group][0]:.1f}")
                print(f"FIGURE flat_{name}_hold_ps_{corner} {crosses[group][1]:.1f}")
            if every["registers"] != levels["top"]["registers"] + levels["tiles"]["registers"]:
                misses.append(f"{corner}: the register counts do not add up")
            if corner == "SS" and every["latency"] > LATENCY_LIMIT_PS:
                misses.append(f"{corner}: insertion delay {every['latency']:.1f} ps over {LATENCY_LIMIT_PS:.0f} ps")
            if every["skew"] > SKEW_LIMIT_PS:
                misses.append(f"{corner}: skew {every['skew']:.1f} ps over {SKEW_LIMIT_PS:.0f} ps")
            if setup < 0 or hold < 0:
                misses.append(f"{corner}: negative slack, setup {setup:.1f} ps, hold {hold:.1f} ps")
            for group, (cross_setup, cross_hold) in crosses.items():
                if cross_setup < 0 or cross_hold < 0:
                    misses.append(f"{corner}: negative {group} slack, "
                                  f"setup {cross_setup:.1f} ps, hold {cross_hold:.1f} ps")
    except (OSError, ValueError) as error:
        print(f"FAIL flat timing: the check could not run: {error}")
        return 2
    for miss in misses:
        print(f"    {miss}")
    if misses:
        print(f"FAIL flat timing: {len(misses)} misses")
        return 1
    print("PASS flat timing: latency, skew and slack within their limits at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
