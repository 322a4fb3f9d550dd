#!/usr/bin/env python3
"""Judge the four-state reset simulations of the block, one log for each view."""

import argparse
import re
import sys

COUNTS = ("edges", "checked_cycles", "unknown_cycles", "disabled_valid_cycles",
          "restart_err_valid_cycles", "restart_dm_valid_cycles", "restart_nonzero_error_cycles")


class CheckError(Exception):
    pass


def read_counts(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    counts = {}
    ended = False
    for line in lines:
        if not line.startswith("XPROP"):
            continue
        if line == "XPROP END":
            ended = True
            continue
        match = re.fullmatch(r"XPROP (\w+) (\d+)", line)
        if not match or match.group(1) not in COUNTS:
            raise CheckError(f"{path}: unparsed line: {line}")
        counts[match.group(1)] = int(match.group(2))
    if not ended:
        raise CheckError(f"{path}: the simulation did not reach its end")
    missing = [name for name in COUNTS if name not in counts]
    if missing:
        raise CheckError(f"{path}: no count of {', '.join(missing)}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="VIEW=LOG")
    args = parser.parse_args()

    try:
        runs = {}
        for run in args.runs:
            view, _, path = run.partition("=")
            if not view or not path:
                raise CheckError(f"{run}: expected VIEW=LOG")
            runs[view] = read_counts(path)
    except CheckError as error:
        print(f"four-state check: {error}")
        print("FAIL xprop: cannot run")
        return 2

    misses = []
    for view, counts in runs.items():
        print(f"FIGURE xprop_{view}_checked_cycles {counts['checked_cycles']}")
        print(f"FIGURE xprop_{view}_unknown_cycles {counts['unknown_cycles']}")
        print(f"FIGURE xprop_{view}_restart_nonzero_error_cycles {counts['restart_nonzero_error_cycles']}")
        if counts["checked_cycles"] < counts["edges"] - 4:
            misses.append(f"{view}: outputs judged in only {counts['checked_cycles']} of {counts['edges']} cycles")
        if counts["unknown_cycles"]:
            misses.append(f"{view}: an output is unknown in {counts['unknown_cycles']} cycles")
        if counts["disabled_valid_cycles"]:
            misses.append(f"{view}: valid outputs while disabled in {counts['disabled_valid_cycles']} cycles")
        if not (counts["restart_err_valid_cycles"] and counts["restart_dm_valid_cycles"]
                and counts["restart_nonzero_error_cycles"]):
            misses.append(f"{view}: the tiles did not restart after a reset while disabled")

    for miss in misses:
        print(miss)
    if misses:
        print(f"FAIL xprop: {len(misses)} misses")
        return 1
    print(f"PASS xprop: no unknown output after reset in {', '.join(runs)}, and the tiles restart after a reset while disabled")
    return 0


if __name__ == "__main__":
    sys.exit(main())
