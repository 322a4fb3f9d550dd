#!/usr/bin/env python3
"""The reach of every logic master of each level, from the wire that a fix can afford (floorplan, Spare cells).

The reach of a logic cell is the longest distance to a spare that a fix can afford at the slow
corner: a fix runs two wires of that length, one from the cell's own output to the first spare
and one from the module's weakest spare back to the load, and their Elmore delay, with the kit's
wire resistance and capacitance of the level's fix layers, may take a share of the period. The
reach is given for every logic master of the level, since the output's resistance sets it.
"""
import argparse
import bisect
import gzip
import json
import math
import re
import sys

from spare_check import read_def


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_block(text, name):
    start = text.find("cell (%s)" % name)
    if start < 0:
        return None
    depth = 0
    i = text.index("{", start)
    for j in range(i, len(text)):
        if text[j] == "{":
            depth += 1
        elif text[j] == "}":
            depth -= 1
            if depth == 0:
                return text[i:j]
    raise ValueError("unterminated cell %s" % name)


def tables(block, kind):
    """Every table of a kind (cell_rise, cell_fall) in a cell: (slews, loads, values)."""
    out = []
    for match in re.finditer(r"\b%s\s*\([^)]*\)\s*\{(.*?)\}" % kind, block, re.S):
        body = match.group(1)
        idx1 = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        idx2 = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
        vals = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not (idx1 and idx2 and vals):
            raise ValueError("table of %s without index or values" % kind)
        slews = [float(v) for v in idx1.group(1).split(",")]
        loads = [float(v) for v in idx2.group(1).split(",")]
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', vals.group(1))]
        out.append((slews, loads, rows))
    return out


def interp(axis, values, x):
    i = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[i - 1], axis[i]
    return values[i - 1] + (values[i] - values[i - 1]) * (x - x0) / (x1 - x0)


def lookup(table, slew, load):
    slews, loads, rows = table
    column = [interp(loads, row, load) for row in rows]
    return interp(slews, column, slew)


def gate(text, name, slew, load):
    """Worst delay over the cell's arcs at (slew, load), and its drive resistance in kilohm."""
    block = cell_block(text, name)
    if block is None:
        raise SystemExit("spare_plan: no cell %s in the Liberty given" % name)
    arcs = tables(block, "cell_rise") + tables(block, "cell_fall")
    if not arcs:
        raise SystemExit("spare_plan: cell %s has no delay table" % name)
    delay = max(lookup(t, slew, load) for t in arcs)
    resistance = max((lookup(t, slew, 11.52) - lookup(t, slew, 2.88)) / (11.52 - 2.88) for t in arcs)
    return delay, resistance


def read_rc(path, layers):
    rc = {}
    for line in open(path):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [layer for layer in layers if layer not in rc]
    if missing:
        raise SystemExit("spare_plan: no resistance for %s in %s" % (" ".join(missing), path))
    r = sum(rc[layer][0] for layer in layers) / len(layers)
    c = sum(rc[layer][1] for layer in layers) / len(layers)
    return r, c


def wire_delay(resistance, r, c, length, load):
    """Elmore delay in ps of a wire of length um driven through resistance (kilohm) into load (fF)."""
    return resistance * (c * length + load) + r * length * (c * length / 2 + load)


def logic_masters(path):
    """Logic cells of a DEF (no filler, tap, tie or macro), counted by master."""
    _, cells, _ = read_def(path)
    counts = {}
    for master, _, _ in cells.values():
        if master.endswith(("_R", "_L", "_SL")) and not re.match(r"(FILLER|TAPCELL|DECAP|TIE)", master):
            counts[master] = counts.get(master, 0) + 1
    if not counts:
        raise SystemExit("spare_plan: %s has no logic cells" % path)
    return counts


def reach_of(resistance, spare_resistance, r, c, budget, pin_load):
    lo, hi = 0.0, 1000.0
    for _ in range(60):
        mid = (lo + hi) / 2
        cost = wire_delay(resistance, r, c, mid, pin_load) + wire_delay(spare_resistance, r, c, mid, pin_load)
        lo, hi = (mid, hi) if cost <= budget else (lo, mid)
    return lo


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's slow-corner Liberty of every flavour used")
    parser.add_argument("--rc", required=True, help="the kit's set_layer_rc script")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--fix-share", type=float, required=True, help="share of the period that the wires of a fix may take")
    parser.add_argument("--fix-gates", nargs=2, required=True, help="the two spares of a two-gate fix")
    parser.add_argument("--level", action="append", nargs=4, metavar=("NAME", "DEF", "LAYERS", "MIX"), required=True,
                        help="a level, its routed DEF, its fix layers (M2,M3) and its module's masters (a,b,...)")
    parser.add_argument("--out", required=True, help="the reach of every logic master of each level")
    args = parser.parse_args()

    text = "\n".join(read_text(path) for path in args.liberty)
    slew, load, pin_load = 40.0, 2.88, 0.6
    budget = args.period_ps * args.fix_share
    gate_sum = sum(gate(text, name, slew, load)[0] for name in args.fix_gates)
    figures = {"period_ps": args.period_ps, "wire_budget_ps": budget, "fix_gates": args.fix_gates,
               "fix_gates_ps": round(gate_sum, 1), "levels": {}}
    print("Wire budget of a fix %.1f ps (%.0f%% of %.1f ps); %s and %s add %.1f ps at SS (%.0f ps slew, %.2f fF)"
          % (budget, 100 * args.fix_share, args.period_ps, args.fix_gates[0], args.fix_gates[1], gate_sum, slew, load))
    for name, def_path, layers, mix in args.level:
        r, c = read_rc(args.rc, layers.split(","))
        spare_masters = sorted(set(mix.split(",")))
        spare_driver = max(spare_masters, key=lambda master: gate(text, master, slew, load)[1])
        spare_resistance = gate(text, spare_driver, slew, load)[1]
        counts = logic_masters(def_path)
        reach = {}
        resistance = {}
        for master in sorted(counts):
            resistance[master] = gate(text, master, slew, load)[1]
            reach[master] = round(reach_of(resistance[master], spare_resistance, r, c, budget, pin_load), 2)
        weakest = max(resistance, key=resistance.get)
        figures["levels"][name] = {"layers": layers, "r_kohm_per_um": r, "c_ff_per_um": c,
                                   "spare_driver": spare_driver, "spare_driver_kohm": round(spare_resistance, 2),
                                   "reach_um": reach}
        print("%s on %s: return wire driven by %s (%.2f kohm)" % (name, layers, spare_driver, spare_resistance))
        classes = {}
        for master, value in reach.items():
            key = math.floor(value)
            classes.setdefault(key, [0, []])
            classes[key][0] += counts[master]
            classes[key][1].append(master)
        for key in sorted(classes)[:4]:
            cells, masters = classes[key]
            print("    reach %d um: %d cells (%s)" % (key, cells, ", ".join(sorted(masters)[:4])))
        print("    weakest %s %.2f kohm, reach %.1f um; %d masters" % (weakest, resistance[weakest], reach[weakest],
                                                                      len(reach)))
    with open(args.out, "w") as handle:
        json.dump(figures, handle, indent=1, sort_keys=True)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
