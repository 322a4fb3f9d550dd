#!/usr/bin/env python3
"""Maps a metal-only change, given as data, onto the free spares of a routed level."""
import argparse
import csv
import fnmatch
import json
import re
import sys
import tomllib

from spare_check import read_def, read_lef_pins


class ChangeError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def tcl_word(text):
    if re.search(r"[{}\s\\]", text):
        raise ChangeError(f"name {text!r} cannot stand in a braced Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="the change, a TOML file in eco/")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed start")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs")
    parser.add_argument("--spares", required=True, help="the start's spare list")
    parser.add_argument("--reach", required=True, help="the reach of each logic master")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True, help="the spares that the change takes, as CSV")
    args = parser.parse_args()
    try:
        return run(args)
    except (OSError, ValueError, KeyError, ChangeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL eco spares: {error}")
        return 2


def run(args):
    change = tomllib.load(open(args.change, "rb"))
    level = change["level"]
    pins, sizes = read_lef_pins(args.lef)
    units, raw_cells, raw_nets = read_def(args.def_path)
    cells = {plain(name): value for name, value in raw_cells.items()}
    nets = {plain(name): [(plain(inst), pin) for inst, pin in members] for name, members in raw_nets.items()}
    reach = json.load(open(args.reach))["levels"][level]["reach_um"]
    spares = [row for row in csv.DictReader(open(args.spares)) if row["level"] == level]
    if not spares:
        raise ChangeError(f"the spare list holds no spare of {level}")

    def centre(name):
        master, x, y = cells[name]
        width, height = sizes[master]
        return x / units + width / 2, y / units + height / 2

    def direction(inst, pin):
        return pins[cells[inst][0]].get(pin)

    def driver(net):
        found = [(inst, pin) for inst, pin in nets[net] if inst in cells and direction(inst, pin) == "OUTPUT"]
        return found[0] if len(found) == 1 else None

    # spares still tied: every input on its module's tie net, no output used
    free = {}
    for row in spares:
        name = row["name"]
        if name not in cells or row["kind"].startswith("TIE"):
            continue
        free.setdefault(row["kind"], []).append(name)
    connection = {}
    for net, members in nets.items():
        for inst, pin in members:
            connection[(inst, pin)] = net
    for kind in free:
        free[kind] = [name for name in free[kind] if all(
            connection.get((name, pin), "").endswith("_tie_lo") for pin, way in pins[cells[name][0]].items()
            if way == "INPUT")]

    # the change's own nets and the start's
    described = set(change.get("nets", {}))
    gates = list(change.get("gate", []))
    flop = change.get("flop")
    items = [dict(gate, role="gate") for gate in gates] + ([dict(flop, role="flop")] if flop else [])
    new_nets = {}
    for index, item in enumerate(items):
        for pin, net in item["pins"].items():
            if net not in nets:
                new_nets.setdefault(net, []).append((index, pin))
            elif net not in described:
                raise ChangeError(f"net {net} of the start is used but not described in [nets]")
    for net in described:
        if net not in nets:
            raise ChangeError(f"net {net} is not in the start")
    for net, ends in new_nets.items():
        if net in nets:
            raise ChangeError(f"new net {net} already exists in the start")
        outputs = [end for end in ends if pins_of_kind(pins, items[end[0]]["kind"]).get(end[1]) == "OUTPUT"]
        if len(outputs) != 1:
            raise ChangeError(f"new net {net} has {len(outputs)} drivers in the change")
    moves = []
    for move in change.get("move", []):
        for text in move["pins"]:
            inst, pin = text.split("/")
            if connection.get((inst, pin)) != move["from"]:
                raise ChangeError(f"{text} is not on {move['from']} in the start")
            if move["to"] not in new_nets:
                raise ChangeError(f"{text} moves to {move['to']}, which the change does not drive")
            moves.append((inst, pin, move["from"], move["to"]))

    # cells of the start that each item reaches
    def anchors(item):
        found = []
        for pin, net in item["pins"].items():
            if net in nets:
                source = driver(net)
                if source:
                    found.append(source[0])
            else:
                found += [inst for inst, _, _, target in moves if target == net]
        return found

    # first places from the start's cells, then from the spares chosen so far, nearest spare first
    place = {}
    for index, item in enumerate(items):
        points = [centre(inst) for inst in anchors(item)]
        if points:
            place[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def neighbours(index):
        found = []
        for pin, net in items[index]["pins"].items():
            for other, _ in new_nets.get(net, []):
                if other != index:
                    found.append(other)
        return found

    for _ in range(20):
        for index in range(len(items)):
            points = [centre(inst) for inst in anchors(items[index])] + [place[other] for other in neighbours(index)
                                                                          if other in place]
            if points:
                place[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if len(place) != len(items):
        raise ChangeError("some gates reach no cell of the start")

    chosen = {}
    order = sorted(range(len(items)), key=lambda index: -len(anchors(items[index])))
    for index in order:
        item = items[index]
        candidates = free.get(item["kind"], [])
        if not candidates:
            raise ChangeError(f"no free {item['kind']} spare is left")
        x, y = place[index]
        best = min(candidates, key=lambda name: abs(centre(name)[0] - x) + abs(centre(name)[1] - y))
        candidates.remove(best)
        chosen[index] = best
        place[index] = centre(best)
        for other in range(len(items)):
            if other in chosen:
                continue
            points = [centre(inst) for inst in anchors(items[other])] + [place[n] for n in neighbours(other)]
            place[other] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # the flop's partner: the nearest register of the pattern on a clock leaf that no clock gate drives
    partner = None
    if flop:
        index = len(items) - 1
        spot = centre(chosen[index])

        def gated(net, depth=0):
            source = driver(net)
            if source is None or depth > 40:
                return False
            master = cells[source[0]][0]
            if master.startswith("ICG"):
                return True
            if re.match(r"(BUF|HB|CLKBUF|INV)", master):
                return gated(connection[(source[0], "A")], depth + 1)
            return False

        registers = [name for name, (master, _, _) in cells.items()
                     if fnmatch.fnmatchcase(name, flop["partner"]) and re.match(r"(SDF|DFF)", master)]
        registers = [name for name in registers if (name, "CLK") in connection and not gated(connection[(name, "CLK")])]
        if not registers:
            raise ChangeError(f"no register {flop['partner']} on a free-running clock leaf")
        partner = min(registers, key=lambda name: abs(centre(name)[0] - spot[0]) + abs(centre(name)[1] - spot[1]))

    # distances against the reach of the driving cell
    lines = []
    used = []
    worst = None
    for index, item in enumerate(items):
        name = chosen[index]
        spot = centre(name)
        ends = []
        for pin, net in item["pins"].items():
            if net in nets:
                source = driver(net)
                if source:
                    ends.append((source[0], reach.get(cells[source[0]][0])))
            elif pins_of_kind(pins, item["kind"]).get(pin) == "OUTPUT":
                for inst, _, _, target in moves:
                    if target == net:
                        ends.append((inst, reach.get(cells[name][0])))
        if item["role"] == "flop":
            ends.append((partner, reach.get(cells[partner][0])))
        for inst, limit in ends:
            if limit is None:
                raise ChangeError(f"no reach for {cells[inst][0]}")
            distance = abs(centre(inst)[0] - spot[0]) + abs(centre(inst)[1] - spot[1])
            margin = limit - distance
            worst = margin if worst is None else min(worst, margin)
            lines.append(f"{name} {item['kind']} {inst} {distance:.1f} {limit:.1f} {margin:.1f}")
        module = re.match(r"(spare_\d+)_", name).group(1)
        used.append([name, item["kind"], cells[name][0], level, module, f"{spot[0]:.3f}", f"{spot[1]:.3f}",
                     item["pins"].get("Y", item["pins"].get("QN"))])

    with open(args.report, "w") as out:
        out.write("spare kind reaches distance_um reach_um margin_um\n")
        out.write("\n".join(lines) + "\n")
        if partner:
            out.write(f"partner {partner}\n")
        out.write(f"worst margin {worst:.1f} um\n")
    with open(args.used, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["name", "kind", "master", "level", "module", "x_um", "y_um", "drives"])
        writer.writerows(used)

    with open(args.tcl, "w") as out:
        out.write(f"# generated by scripts/eco_spares.py from {args.change}\n")
        out.write("set eco_gates {\n")
        for index, item in enumerate(items):
            if item["role"] != "gate":
                continue
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in item["pins"].items())
            out.write(f"  {{{tcl_word(chosen[index])} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_moves {\n")
        for inst, pin, old, new in moves:
            out.write(f"  {{{tcl_word(inst)} {pin} {tcl_word(old)} {tcl_word(new)}}}\n")
        out.write("}\n")
        if flop:
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in flop["pins"].items())
            out.write(f"set eco_flop {{{tcl_word(chosen[len(items) - 1])} {{{connections}}} {tcl_word(partner)}}}\n")
        else:
            out.write("set eco_flop {}\n")
        out.write(f"set eco_new_nets {{{' '.join(tcl_word(net) for net in sorted(new_nets))}}}\n")

    print(f"eco spares: {len(items)} spares of {len(set(row[4] for row in used))} modules, "
          f"{len(moves)} load pins moved, {len(new_nets)} new nets, worst reach margin {worst:.1f} um")
    return 0


def pins_of_kind(pins, kind):
    for master, directions in pins.items():
        if master.startswith(kind + "_ASAP7_75t_"):
            return directions
    raise ChangeError(f"no LEF master for kind {kind}")


if __name__ == "__main__":
    sys.exit(main())
