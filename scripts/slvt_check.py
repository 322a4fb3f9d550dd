#!/usr/bin/env python3
"""Share of SLVT cells in each level's layout, and over the block with every tile counted."""

import argparse
import re
import sys

LIMIT = 0.25
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def components(path):
    """Design name and the master of every component of a DEF."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    design = None
    masters = []
    declared = None
    inside = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN" and len(words) >= 2:
            design = words[1]
        elif words[0] == "COMPONENTS":
            if declared is not None or len(words) < 2 or not words[1].isdigit():
                raise CheckError(f"{path}: unparsed line: {line}")
            declared = int(words[1])
            inside = True
        elif inside and words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[0] == "-":
            if len(words) < 3:
                raise CheckError(f"{path}: unparsed line: {line}")
            masters.append(words[2])
        elif inside and not words[0].startswith(("+", ";")):
            raise CheckError(f"{path}: unparsed line: {line}")
    if design is None or declared is None or inside:
        raise CheckError(f"{path}: no complete COMPONENTS section")
    if len(masters) != declared:
        raise CheckError(f"{path}: {len(masters)} components, {declared} declared")
    return design, masters


def count(path, blocks):
    """Logic cells and SLVT cells of a DEF, physical cells left out, and the copies of each block."""
    design, masters = components(path)
    cells = 0
    slvt = 0
    copies = {block: 0 for block in blocks}
    for master in masters:
        if master in copies:
            copies[master] += 1
            continue
        match = KIT_CELL.search(master)
        if not match:
            raise CheckError(f"{path}: {master} is neither a kit cell nor a known block")
        if PHYSICAL.match(master):
            continue
        cells += 1
        slvt += match.group(1) == "SL"
    return design, cells, slvt, copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="DEF of the tile")
    parser.add_argument("--block", required=True, help="DEF of the block")
    parser.add_argument("--tiles", type=int, required=True, help="copies of the tile in the block")
    args = parser.parse_args()

    try:
        tile, tile_cells, tile_slvt, _ = count(args.tile, [])
        block, block_cells, block_slvt, copies = count(args.block, [tile])
        if copies[tile] != args.tiles:
            raise CheckError(f"{args.block}: {copies[tile]} copies of {tile}, expected {args.tiles}")
        if not tile_cells or not block_cells:
            raise CheckError("a level has no logic cells")
    except CheckError as error:
        print(f"SLVT check: {error}")
        print("FAIL slvt: cannot run")
        return 2

    levels = {
        tile: (tile_slvt, tile_cells),
        block: (block_slvt, block_cells),
        "overall": (block_slvt + args.tiles * tile_slvt, block_cells + args.tiles * tile_cells),
    }
    misses = []
    for name, (slvt, cells) in levels.items():
        print(f"FIGURE slvt_cells_{name} {slvt}")
        print(f"FIGURE cells_{name} {cells}")
        print(f"FIGURE slvt_share_{name} {slvt / cells:.4f}")
        if slvt > LIMIT * cells:
            misses.append(f"{name}: {slvt} of {cells} cells are SLVT ({slvt / cells:.1%})")

    for miss in misses:
        print(miss)
    if misses:
        print(f"FAIL slvt: {len(misses)} levels above {LIMIT:.0%}")
        return 1
    print(f"PASS slvt: every level at most {LIMIT:.0%} SLVT cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
