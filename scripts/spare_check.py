#!/usr/bin/env python3
"""Holds a routed level's spare cells to the plan: count, reach, ties and open outputs."""
import argparse
import csv
import json
import re
import sys

import numpy


def read_lef_pins(paths):
    """Direction of each pin of each cell master, and the masters' sizes in um."""
    pins = {}
    sizes = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                pins[master][pin] = words[1].rstrip(";")
            elif words[0] == "USE" and master and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[master].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return pins, sizes


def read_def(path):
    units = None
    cells = {}
    nets = {}
    section = None
    statement = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            continue
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("NETS") or line.startswith("SPECIALNETS"):
            section = "nets" if line.startswith("NETS") else "special"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section not in ("components", "nets"):
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "components":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\b(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
            if match:
                cells[match.group(1)] = (match.group(2), int(match.group(4)), int(match.group(5)))
            elif text.startswith("-"):
                raise ValueError("unplaced or unparsed component: %s" % text[:120])
        else:
            match = re.match(r"-\s+(\S+)", text)
            if not match:
                raise ValueError("unparsed net: %s" % text[:120])
            body = text.split("+", 1)[0]
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    if units is None or not cells:
        raise ValueError("%s has no units or no components" % path)
    return units, cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs")
    parser.add_argument("--level", required=True)
    parser.add_argument("--reach", required=True, help="the reach of each logic master, from spare_plan.py")
    parser.add_argument("--mix", nargs="+", required=True, help="the kinds of a module, a kind once for each cell")
    parser.add_argument("--modules", type=int, required=True)
    parser.add_argument("--used", help="spares that a change has taken, as listed by eco_spares.py")
    args = parser.parse_args()

    misses = []
    try:
        pins, sizes = read_lef_pins(args.lef)
        units, cells, nets = read_def(args.def_path)
        reach = json.load(open(args.reach))["levels"][args.level]["reach_um"]
        expect = {}
        for kind in args.mix:
            expect[kind] = expect.get(kind, 0) + args.modules
        used = set()
        if args.used:
            used = set(row["name"] for row in csv.DictReader(open(args.used)))
            if not used:
                raise ValueError("%s lists no spare" % args.used)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL spares %s: the check could not run: %s" % (args.level, error))
        return 2

    def kind_of(master):
        return re.sub(r"_ASAP7_75t_\w+$", "", master)

    def centre(name):
        master, x, y = cells[name]
        width, height = sizes[master]
        return x / units + width / 2, y / units + height / 2

    unknown = sorted(set(master for master, _, _ in cells.values() if master not in pins))
    macros = [master for master in unknown if not master.endswith(("_R", "_L", "_SL"))]
    if set(unknown) - set(macros):
        print("FAIL spares %s: the check could not run: no LEF for %s" % (args.level, " ".join(sorted(set(unknown) - set(macros)))))
        return 2

    # spares, ties and logic
    spares = {}
    ties = {}
    logic = []
    for name, (master, _, _) in cells.items():
        if master in macros:
            continue
        kind = kind_of(master)
        if name.startswith("spare_"):
            (ties if kind.startswith("TIE") else spares)[name] = kind
        elif not re.match(r"(FILLER|TAPCELL|DECAP|TIE)", kind):
            logic.append(name)
    missing = sorted(used - set(spares))
    if missing:
        print("FAIL spares %s: the check could not run: used spares %s are not in the layout" % (args.level, " ".join(missing)))
        return 2
    print("FIGURE spares_%s_used %d" % (args.level, len(used)))
    counts = {}
    for kind in spares.values():
        counts[kind] = counts.get(kind, 0) + 1
    for kind in sorted(set(counts) | set(expect)):
        print("FIGURE spares_%s_%s %d" % (args.level, kind, counts.get(kind, 0)))
        if counts.get(kind, 0) != expect.get(kind, 0):
            misses.append("%s: %d spares, %d planned" % (kind, counts.get(kind, 0), expect.get(kind, 0)))
    modules = sorted(set(re.match(r"spare_(\d+)_", name).group(1) for name in list(spares) + list(ties)
                         if re.match(r"spare_(\d+)_", name)))
    if len(modules) != args.modules:
        misses.append("%d modules, %d planned" % (len(modules), args.modules))
    print("FIGURE spares_%s_cells %d" % (args.level, len(spares)))
    print("FIGURE spares_%s_ties %d" % (args.level, len(ties)))
    print("FIGURE spares_%s_share_pct %.2f" % (args.level, 100.0 * len(spares) / max(len(logic), 1)))

    # reach of each logic cell's own output
    no_reach = sorted(set(cells[name][0] for name in logic) - set(reach))
    if no_reach:
        print("FAIL spares %s: the check could not run: no reach for %s" % (args.level, " ".join(no_reach)))
        return 2
    if not logic:
        misses.append("no logic cells")
    else:
        points = numpy.array([centre(name) for name in logic])
        limits = numpy.array([reach[cells[name][0]] for name in logic])
        for kind in sorted(expect):
            places = numpy.array([centre(name) for name, spare in spares.items() if spare == kind and name not in used])
            if not len(places):
                if used:
                    print("    %s: no free spare is left" % kind)
                continue
            margins = []
            for start in range(0, len(points), 4096):
                chunk = points[start:start + 4096]
                distance = numpy.abs(chunk[:, None, :] - places[None, :, :]).sum(axis=2).min(axis=1)
                margins.append(limits[start:start + 4096] - distance)
            margins = numpy.concatenate(margins)
            worst = int(numpy.argmin(margins))
            print("FIGURE spares_%s_reach_margin_%s_um %.1f" % (args.level, kind, margins[worst]))
            short = int((margins < 0).sum())
            print("FIGURE spares_%s_beyond_reach_%s %d" % (args.level, kind, short))
            # once a change has taken spares, the cells around them may have no free one left within
            # their reach; that is stated for the next change rather than failed
            if short and used:
                print("    %s: %d logic cells have no free spare within their reach, %s short by %.1f um"
                      % (kind, short, logic[worst], -margins[worst]))
            elif short:
                misses.append("%s: %d logic cells lie beyond their reach, %s by %.1f um"
                              % (kind, short, logic[worst], -margins[worst]))

    # a spare flop takes its clock, scan enable and chain from a nearby logic flop
    flops = [name for name in logic if re.match(r"(SDF|DFF)", kind_of(cells[name][0]))]
    spare_flops = [name for name, kind in spares.items() if re.match(r"(SDF|DFF)", kind) and name not in used]
    if flops and spare_flops:
        places = numpy.array([centre(name) for name in flops])
        distance = [float(numpy.abs(places - numpy.array(centre(name))).sum(axis=1).min()) for name in spare_flops]
        print("FIGURE spares_%s_flop_to_logic_flop_um %.1f" % (args.level, max(distance)))

    # ties and open outputs
    connections = {}
    for net, members in nets.items():
        for inst, pin in members:
            connections.setdefault(inst, {})[pin] = net
    drivers = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst in cells and pins.get(cells[inst][0], {}).get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append(inst)
    for name, kind in sorted(spares.items()):
        module = re.match(r"(spare_\d+)_", name)
        master = cells[name][0]
        if name in used:
            for pin, direction in sorted(pins[master].items()):
                net = connections.get(name, {}).get(pin)
                driver = drivers.get(net, []) if net else []
                if direction == "INPUT" and (not driver or kind_of(cells[driver[0]][0]).startswith("TIE")):
                    misses.append("%s/%s of a used spare is still tied or open" % (name, pin))
                elif direction == "OUTPUT" and (not net or len(nets[net]) < 2):
                    misses.append("%s/%s of a used spare drives nothing" % (name, pin))
            continue
        for pin, direction in sorted(pins[master].items()):
            net = connections.get(name, {}).get(pin)
            if direction == "INPUT":
                driver = drivers.get(net, []) if net else []
                if len(driver) != 1 or not kind_of(cells[driver[0]][0]).startswith("TIE"):
                    misses.append("%s/%s is not tied" % (name, pin))
                elif not module or not driver[0].startswith(module.group(1) + "_"):
                    misses.append("%s/%s is tied by %s of another module" % (name, pin, driver[0]))
            elif direction == "OUTPUT" and net and len(nets[net]) > 1:
                misses.append("%s/%s drives net %s" % (name, pin, net))
    for name in sorted(ties):
        master = cells[name][0]
        for pin, direction in pins[master].items():
            net = connections.get(name, {}).get(pin)
            if direction != "OUTPUT" or not net:
                continue
            for inst, load in nets[net]:
                if inst != name and (inst not in spares or inst in used):
                    misses.append("tie %s drives %s/%s, which is no spare" % (name, inst, load))

    for miss in misses[:40]:
        print("    " + miss)
    if misses:
        print("FAIL spares %s: %d misses" % (args.level, len(misses)))
        return 1
    if used:
        print("PASS spares %s: %d spares in %d modules, %d of them used and connected, free inputs tied, free outputs "
              "open" % (args.level, len(spares), len(modules), len(used)))
    else:
        print("PASS spares %s: %d spares in %d modules, each kind within the reach of every logic cell, inputs tied, "
              "outputs open" % (args.level, len(spares), len(modules)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
