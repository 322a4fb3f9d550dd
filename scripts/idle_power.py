#!/usr/bin/env python3
"""Standard-cell power of the block while disabled against its power under the workload."""

import argparse
import re
import sys

LIMIT = 0.15
UNREAD_LIMIT = 0.01


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def simulation(path, mode):
    values = {}
    for line in read_text(path).splitlines():
        if not line.startswith("POWER"):
            continue
        match = re.fullmatch(r"POWER (\w+) (\S+)", line)
        if not match:
            raise CheckError(f"{path}: unparsed line: {line}")
        values[match.group(1)] = match.group(2)
    for name in ("mode", "window_cycles", "dm_valid_cycles", "mismatches"):
        if name not in values:
            raise CheckError(f"{path}: no {name}; the simulation did not finish")
    if values["mode"] != mode:
        raise CheckError(f"{path}: a run of {values['mode']}, expected {mode}")
    return values


def reports(path, scopes):
    """Standard-cell watts of each scope in a file of power reports."""
    text = read_text(path)
    parts = re.split(r"^scope (\S+)\n", text, flags=re.M)
    if parts[0].strip():
        raise CheckError(f"{path}: unparsed text ahead of the first scope")
    number = r"([-+0-9.eE]+)"
    found = {}
    for scope, body in zip(parts[1::2], parts[2::2]):
        unread = re.search(r"^unread pins (\d+) of (\d+)$", body, re.M)
        total = re.search(rf"^Total\s+{number}\s+{number}\s+{number}\s+{number}", body, re.M)
        macro = re.search(rf"^Macro\s+{number}\s+{number}\s+{number}\s+{number}", body, re.M)
        if not (unread and total and macro):
            raise CheckError(f"{path}: scope {scope} has no complete power report")
        if int(unread.group(1)) > UNREAD_LIMIT * int(unread.group(2)):
            raise CheckError(f"{path}: scope {scope}: {unread.group(1)} of {unread.group(2)} pins have no activity from the dump")
        found[scope] = float(total.group(4)) - float(macro.group(4))
    if sorted(found) != sorted(scopes):
        raise CheckError(f"{path}: reports of {len(found)} scopes, expected {len(scopes)}")
    return sum(found.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for mode in ("workload", "idle"):
        parser.add_argument(f"--{mode}-sim", required=True)
        parser.add_argument(f"--{mode}-block", required=True, help="power report of the block without its tiles")
        parser.add_argument(f"--{mode}-tiles", required=True, help="power reports of the tiles")
    parser.add_argument("--block-scope", required=True)
    parser.add_argument("--tiles", type=int, required=True)
    args = parser.parse_args()

    tile_scopes = [f"{args.block_scope}/u_tile[{tile}]" for tile in range(args.tiles)]
    try:
        power = {}
        runs = {}
        for mode in ("workload", "idle"):
            runs[mode] = simulation(getattr(args, f"{mode}_sim"), mode)
            top = reports(getattr(args, f"{mode}_block"), [args.block_scope])
            tiles = reports(getattr(args, f"{mode}_tiles"), tile_scopes)
            power[mode] = (top, tiles)
        if runs["workload"]["window_cycles"] != runs["idle"]["window_cycles"]:
            raise CheckError("the two runs have windows of different lengths")
    except CheckError as error:
        print(f"idle power check: {error}")
        print("FAIL idle power: cannot run")
        return 2

    misses = []
    if runs["workload"]["mismatches"] != "0":
        misses.append(f"the workload run differs from its case in {runs['workload']['mismatches']} cycles")
    if runs["workload"]["dm_valid_cycles"] != runs["workload"]["window_cycles"]:
        misses.append("the workload run is not at full load throughout its window")
    if runs["idle"]["mismatches"] != "0" or runs["idle"]["dm_valid_cycles"] != "0":
        misses.append("the idle run shows valid outputs, so the disable did not take effect")

    full = sum(power["workload"])
    idle = sum(power["idle"])
    ratio = idle / full
    for mode, (top, tiles) in power.items():
        print(f"FIGURE {mode}_top_power_mw {top * 1e3:.3f}")
        print(f"FIGURE {mode}_tiles_power_mw {tiles * 1e3:.3f}")
        print(f"FIGURE {mode}_power_mw {sum(power[mode]) * 1e3:.3f}")
    print(f"FIGURE idle_power_ratio {ratio:.4f}")
    if ratio > LIMIT:
        misses.append(f"idle power is {ratio:.1%} of full load, more than {LIMIT:.0%}")

    for miss in misses:
        print(miss)
    if misses:
        print(f"FAIL idle power: {len(misses)} misses")
        return 1
    print(f"PASS idle power: {idle * 1e3:.2f} mW idle against {full * 1e3:.2f} mW at full load ({ratio:.1%}, limit {LIMIT:.0%})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
