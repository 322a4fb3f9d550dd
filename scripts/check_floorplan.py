#!/usr/bin/env python3
"""Check the placed tile and block DEFs against the floorplan rules."""

import argparse
import glob
import os
import re
import sys
import tomllib
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TILE_UTILIZATION_PCT = (50.0, 70.0)
MAX_CHANNEL_UM = 12.0
MAX_CHAIN_FLOPS = 1000
EDGE_LAYERS = {
    "west": ("M4", "M6"),
    "east": ("M4", "M6"),
    "south": ("M5", "M7"),
    "north": ("M5", "M7"),
}
BAND_PORTS = {
    "west": r"eq_valid|err_valid|core_clk|rst_n|cfg_id(\[\d+\])?|scan_en|scan_(in|out)\[\d+\]",
    "east": r"dm_valid",
}
CHAIN_PORTS = {
    "south": ["cfg_in_valid", "cfg_in_data", "sync_in"],
    "north": ["cfg_out_valid", "cfg_out_data", "sync_out"],
}
ABUTMENT_SUPPLY_LAYER = "M9"


class CheckError(Exception):
    pass


class Library:
    def __init__(self):
        self.layers = []
        self.sites = {}
        self.macros = {}

    def read(self, path):
        macro = pin = site = None
        in_layer = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if macro is None and site is None and key == "LAYER" and len(words) == 2:
                    in_layer = True
                    layer = words[1]
                elif in_layer and key == "TYPE":
                    if words[1] == "ROUTING":
                        self.layers.append(layer)
                    in_layer = False
                elif key == "SITE" and macro is None:
                    site = words[1]
                elif site and key == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif site and key == "END" and words[1:2] == [site]:
                    site = None
                elif key == "MACRO":
                    macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                    self.macros[words[1]] = macro
                elif macro and pin is None and key == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif macro and pin is None and key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro and key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                    layer = None
                elif pin and key == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin and key == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif pin and key == "LAYER":
                    layer = words[1]
                elif pin and key == "RECT":
                    values = [float(v) for v in (words[3:7] if words[1] == "MASK" else words[1:5])]
                    macro["pins"][pin]["shapes"].append((layer, tuple(values)))
                elif pin and key == "POLYGON":
                    macro["pins"][pin]["shapes"].append((layer, None))
                elif pin and key == "END" and words[1:2] == [pin]:
                    pin = None
                elif macro and key == "END" and words[1:2] == [macro["name"]]:
                    macro = None

    def layer_index(self, name):
        if name not in self.layers:
            raise CheckError(f"layer {name} is not a routing layer of the technology")
        return self.layers.index(name)


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [s.split() for s in match.group(1).split(";") if s.strip()]


def wire_layers(words):
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and not words[index + 1] == "(":
            layers.add(words[index + 1])
    return layers


class Design:
    def __init__(self, path, library):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.name = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text).group(1))
        points = [float(v) / self.dbu for v in
                  re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
        self.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

        self.row_area = 0.0
        for site, count_x, count_y in re.findall(
                r"^ROW\s+\S+\s+(\S+)\s+\S+\s+\S+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M):
            width, height = library.sites[site]
            self.row_area += int(count_x) * int(count_y) * width * height

        self.components = {}
        for words in section(text, "COMPONENTS"):
            component = {"master": words[2], "box": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y = float(words[index + 2]) / self.dbu, float(words[index + 3]) / self.dbu
                    component["orient"] = words[index + 5]
                    macro = library.macros.get(words[2])
                    width, height = macro["size"] if macro else (0.0, 0.0)
                    if component["orient"] in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    component["box"] = (x, y, x + width, y + height)
            self.components[words[1]] = component

        self.pins = {}
        for words in section(text, "PINS"):
            pin = {"net": None, "direction": "INPUT", "use": "SIGNAL", "shapes": []}
            pending = []
            index = 0
            while index < len(words):
                word = words[index]
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    start = words.index("(", index)
                    values = [float(words[start + k]) / self.dbu for k in (1, 2, 5, 6)]
                    pending.append((words[index + 1], values))
                    index = start + 7
                    continue
                elif word in ("PLACED", "FIXED", "COVER"):
                    x0, y0 = float(words[index + 2]) / self.dbu, float(words[index + 3]) / self.dbu
                    orient = words[index + 5]
                    for layer, (x1, y1, x2, y2) in pending:
                        ax, ay = transform(x1, y1, orient)
                        bx, by = transform(x2, y2, orient)
                        pin["shapes"].append(
                            (layer, (x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by))))
                    pending = []
                index += 1
            self.pins[words[1]] = pin

        self.nets = {}
        self.net_of = {}
        self.wiring = {"signal": set(), "supply": set()}
        for kind, name in (("signal", "NETS"), ("supply", "SPECIALNETS")):
            for words in section(text, name):
                net = words[1]
                if kind == "signal":
                    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]).split("+")[0])
                    self.nets[net] = connections
                    for connection in connections:
                        self.net_of[connection] = net
                self.wiring[kind] |= wire_layers(words)

    def edge(self, box):
        x_low, y_low, x_high, y_high = self.die
        sides = []
        if abs(box[0] - x_low) < 1e-6:
            sides.append("west")
        if abs(box[2] - x_high) < 1e-6:
            sides.append("east")
        if abs(box[1] - y_low) < 1e-6:
            sides.append("south")
        if abs(box[3] - y_high) < 1e-6:
            sides.append("north")
        return sides[0] if len(sides) == 1 else None


def listed_misses():
    # the project's own rows of the pending list carry keys without a colon
    path = os.path.join(ROOT, "signoff", "pending")
    if not os.path.exists(path):
        return {}
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


class Report:
    def __init__(self, listed=None):
        self.passed = 0
        self.failed = 0
        self.missed = 0
        self.listed = listed or {}
        self.seen = set()

    def item(self, name, problems, figure=""):
        key = "floorplan_" + name.replace(" ", "_")
        if key in self.listed:
            self.seen.add(key)
        if problems and key in self.listed:
            self.missed += 1
            print(f"MISS {name}{': ' + figure if figure else ''} (listed as {key}: {self.listed[key]})")
            for problem in problems[:20]:
                print(f"    {problem}")
            return
        if not problems and key in self.listed:
            self.failed += 1
            print(f"FAIL {name}: passes, so its row {key} must leave the pending list")
            return
        if problems:
            self.failed += 1
            print(f"FAIL {name}{': ' + figure if figure else ''}")
            for problem in problems[:20]:
                print(f"    {problem}")
            if len(problems) > 20:
                print(f"    and {len(problems) - 20} more")
        else:
            self.passed += 1
            print(f"pass {name}{': ' + figure if figure else ''}")


def limits(design):
    path = os.path.join(ROOT, "signoff", f"{design}.limits.toml")
    with open(path, "rb") as handle:
        return tomllib.load(handle)["routing"]


def plan_setting(path, name):
    with open(path) as handle:
        match = re.search(rf"^set\s+{name}\s+([\d.]+)", handle.read(), re.M)
    if not match:
        raise CheckError(f"{path} sets no {name}")
    return float(match.group(1))


def cell_area(design, library, skip_blocks):
    area = 0.0
    for component in design.components.values():
        macro = library.macros.get(component["master"])
        if macro is None:
            raise CheckError(f"{design.path}: no LEF for {component['master']}")
        if macro["class"].startswith("CORE SPACER") or (skip_blocks and macro["class"].startswith("BLOCK")):
            continue
        area += macro["size"][0] * macro["size"][1]
    return area


def layer_problems(design, library, routing):
    problems = []
    top = library.layer_index(routing["top_layer"])
    top_supply = library.layer_index(routing["top_supply_layer"])
    for layer in sorted(design.wiring["signal"]):
        if library.layer_index(layer) > top:
            problems.append(f"signal wiring on {layer}, above {routing['top_layer']}")
    for layer in sorted(design.wiring["supply"]):
        if library.layer_index(layer) > top_supply:
            problems.append(f"supply wiring on {layer}, above {routing['top_supply_layer']}")
    for name, pin in sorted(design.pins.items()):
        layers = sorted({layer for layer, _ in pin["shapes"]}, key=library.layer_index)
        if pin["use"] in ("POWER", "GROUND"):
            wrong = [layer for layer in layers if layer != routing["top_supply_layer"]]
            if wrong:
                problems.append(f"supply pin {name} has shapes on {', '.join(wrong)}, "
                                f"not only on {routing['top_supply_layer']}")
        elif layers and library.layer_index(layers[-1]) > top:
            problems.append(f"pin {name} on {layers[-1]}, above {routing['top_layer']}")
    return problems


def pin_box(pin):
    boxes = [box for _, box in pin["shapes"]]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def trace_chain(design, library, start, tile_master=None, tile_chains=None):
    def outputs(instance):
        master = library.macros[design.components[instance]["master"]]
        return [design.net_of[(instance, pin)] for pin, info in master["pins"].items()
                if info["direction"] == "OUTPUT" and (instance, pin) in design.net_of]

    def next_stop(nets):
        queue = deque(nets)
        seen = set(nets)
        while queue:
            net = queue.popleft()
            stops = []
            for instance, pin in design.nets.get(net, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        stops.append(("port", pin))
                    continue
                master = library.macros[design.components[instance]["master"]]
                if master["name"] == tile_master and pin.startswith("scan_in["):
                    stops.append(("tile", instance, pin))
                elif pin == "SI":
                    stops.append(("flop", instance))
                else:
                    inputs = [p for p, i in master["pins"].items()
                              if i["direction"] == "INPUT" and i["use"] == "SIGNAL"]
                    if inputs == [pin]:
                        for out in outputs(instance):
                            if out not in seen:
                                seen.add(out)
                                queue.append(out)
            if len(set(stops)) > 1:
                raise CheckError(f"chain from {start} forks at net {net}")
            if stops:
                return stops[0]
        raise CheckError(f"chain from {start} ends without reaching an output port")

    flops = 0
    visited = set()
    nets = [design.pins[start]["net"]]
    while True:
        stop = next_stop(nets)
        if stop[0] == "port":
            return flops, stop[1]
        if stop[1] in visited:
            raise CheckError(f"chain from {start} loops at {stop[1]}")
        visited.add(stop[1])
        if stop[0] == "flop":
            flops += 1
            nets = outputs(stop[1])
        else:
            if stop[2] not in tile_chains:
                raise CheckError(f"chain from {start} enters {stop[1]} at {stop[2]}, whose chain did not trace")
            count, end = tile_chains[stop[2]]
            flops += count
            nets = [design.net_of[(stop[1], end)]]


def chain_problems(design, library, chains, tile_master=None, tile_chains=None):
    problems = []
    lengths = {}
    starts = sorted((n for n in design.pins if re.fullmatch(r"scan_in\[\d+\]", n)),
                    key=lambda n: int(re.search(r"\d+", n).group()))
    if not starts:
        problems.append("no scan_in ports")
    for start in starts:
        try:
            flops, end = trace_chain(design, library, start, tile_master, tile_chains)
        except CheckError as error:
            problems.append(str(error))
            continue
        lengths[start] = (flops, end)
        if end != start.replace("scan_in", "scan_out"):
            problems.append(f"chain from {start} ends at {end}")
        if flops > MAX_CHAIN_FLOPS:
            problems.append(f"chain from {start} holds {flops} flops, over {MAX_CHAIN_FLOPS}")
    chains.update(lengths)
    return problems


def check_tile(tile, library, report, tile_chains):
    core = tile.row_area
    utilization = 100.0 * cell_area(tile, library, skip_blocks=False) / core if core else 0.0
    low, high = TILE_UTILIZATION_PCT
    report.item("tile utilization",
                [] if low <= utilization <= high else [f"outside {low:.0f} to {high:.0f} %"],
                f"{utilization:.1f} % of {core:.1f} um2 of rows")

    problems = []
    for name, pin in sorted(tile.pins.items()):
        if pin["use"] != "SIGNAL":
            continue
        if not pin["shapes"]:
            problems.append(f"pin {name} is not placed")
            continue
        edge = tile.edge(pin_box(pin))
        layers = {layer for layer, _ in pin["shapes"]}
        if re.match(r"(sym|err)_", name):
            want = ("west", {"M4"})
        elif name.startswith("dm_"):
            want = ("east", {"M4"})
        else:
            want = ("north", {"M5"})
        if edge != want[0] or layers != want[1]:
            problems.append(f"pin {name} on the {edge or 'no'} edge on {'/'.join(sorted(layers))}, "
                            f"wanted {want[0]} on {'/'.join(sorted(want[1]))}")
    report.item("tile pin sides", problems)

    report.item("tile routing layers", layer_problems(tile, library, limits(tile.name)))

    chains = {}
    problems = chain_problems(tile, library, chains)
    longest = max((flops for flops, _ in chains.values()), default=0)
    report.item("tile scan chains", problems, f"{len(chains)} chains, longest {longest} flops")
    for start, (flops, end) in chains.items():
        tile_chains[start] = (flops, end)


def check_block(block, tile, library, report, band_height, tile_chains):
    tiles = {}
    problems = []
    for name, component in block.components.items():
        if component["master"] != tile.name:
            continue
        match = re.search(r"\[(\d+)\]$", name.replace("\\", ""))
        if not match or component["box"] is None:
            problems.append(f"tile {name} is unplaced or has no slot number")
            continue
        tiles[int(match.group(1))] = (name, component)
    count = len(tiles)
    if count == 0 or count % 2 or sorted(tiles) != list(range(count)):
        problems.append(f"tile slots {sorted(tiles)} are not numbered 0 to an odd number")
        report.item("block tiles", problems)
        return
    half = count // 2

    macro_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for _, c in tiles.values())
    die_area = (block.die[2] - block.die[0]) * (block.die[3] - block.die[1])
    cells = cell_area(block, library, skip_blocks=True)
    report.item("block utilization", [],
                f"top cells {100.0 * cells / block.row_area:.1f} % of {block.row_area:.1f} um2 of rows, "
                f"cells and tiles {100.0 * (cells + macro_area) / die_area:.1f} % of the die")

    x_low, y_low, x_high, y_high = block.die
    for slot, (name, component) in sorted(tiles.items()):
        box = component["box"]
        if box[0] < x_low or box[1] < y_low or box[2] > x_high or box[3] > y_high:
            problems.append(f"{name} at {box} leaves the die")
        want = "N" if slot < half else "FS"
        if component["orient"] != want:
            problems.append(f"{name} is {component['orient']}, wanted {want}")
        for other in range(slot + 1, count):
            other_box = tiles[other][1]["box"]
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                problems.append(f"{name} overlaps {tiles[other][0]}")
    report.item("block tiles", problems, f"{count} tiles")

    problems = []
    widths = []
    for slot in range(count - 1):
        gap = tiles[slot + 1][1]["box"][1] - tiles[slot][1]["box"][3]
        if slot == half - 1:
            side = (gap - band_height) / 2
            widths += [side, side]
            if side < 0 or side > MAX_CHANNEL_UM:
                problems.append(f"channels beside the band are {side:.3f} um")
        else:
            widths.append(gap)
            if gap <= 0 or gap > MAX_CHANNEL_UM:
                problems.append(f"channel above tile {slot} is {gap:.3f} um")
    report.item("block channels", problems,
                f"{min(widths):.3f} to {max(widths):.3f} um, at most {MAX_CHANNEL_UM} um")

    band = (tiles[half - 1][1]["box"][3], tiles[half][1]["box"][1])
    tile_pin_y = {}
    for slot, (name, component) in tiles.items():
        for pin_name, pin in tile.pins.items():
            if pin["shapes"]:
                box = pin_box(pin)
                middle = (box[1] + box[3]) / 2
                if component["orient"] == "FS":
                    middle = tile.die[3] - middle
                tile_pin_y[(name, pin_name)] = component["box"][1] + middle
    problems = []
    crossing = {}
    for name, pin in sorted(block.pins.items()):
        if pin["use"] != "SIGNAL":
            continue
        if not pin["shapes"]:
            problems.append(f"pin {name} is not placed")
            continue
        box = pin_box(pin)
        edge = block.edge(box)
        layers = {layer for layer, _ in pin["shapes"]}
        y_middle = (box[1] + box[3]) / 2
        slot_port = re.fullmatch(r"(eq|err|dm)_(xi|xq|yi|yq)\[(\d+)\]", name)
        if slot_port:
            want = "east" if slot_port.group(1) == "dm" else "west"
            slot = int(slot_port.group(3)) // 8
            span = (tiles[slot][1]["box"][1], tiles[slot][1]["box"][3])
            if not span[0] <= y_middle <= span[1]:
                problems.append(f"pin {name} at y {y_middle:.3f} is outside tile {slot}")
            facing = [tile_pin_y[c] for c in block.nets.get(pin["net"], []) if c in tile_pin_y]
            if len(facing) == 1 and abs(facing[0] - y_middle) > 1e-6:
                problems.append(f"pin {name} at y {y_middle:.3f} misses its tile pin at {facing[0]:.3f}")
        elif any(re.fullmatch(pattern, name) for pattern in BAND_PORTS.values()):
            want = next(side for side, pattern in BAND_PORTS.items() if re.fullmatch(pattern, name))
            if not band[0] <= y_middle <= band[1]:
                problems.append(f"pin {name} at y {y_middle:.3f} is not beside the band")
        else:
            base = re.sub(r"\[\d+\]$", "", name)
            want = next((side for side, bases in CHAIN_PORTS.items() if base in bases), None)
            if want is None:
                problems.append(f"pin {name} has no place in the pin plan")
                continue
            key = name.replace("_out", "_in")
            crossing.setdefault(key, {})[want] = (box[0] + box[2]) / 2
        if edge != want or not layers <= set(EDGE_LAYERS[want]):
            problems.append(f"pin {name} on the {edge or 'no'} edge on {'/'.join(sorted(layers))}, "
                            f"wanted {want} on {' or '.join(EDGE_LAYERS[want])}")
    for key, sides in sorted(crossing.items()):
        if set(sides) != {"south", "north"} or abs(sides["south"] - sides["north"]) > 1e-6:
            problems.append(f"south and north pins of {key} are not at one x: {sides}")
    report.item("block pin sides", problems)

    report.item("block routing layers", layer_problems(block, library, limits(block.name)))

    chains = {}
    problems = chain_problems(block, library, chains, tile.name, tile_chains)
    longest = max((flops for flops, _ in chains.values()), default=0)
    report.item("block scan chains", problems, f"{len(chains)} chains, longest {longest} flops")


def edge_spans(shapes, layer, height=None):
    # x spans in picometres, so that equal coordinates compare exactly; the south edge without a height
    spans = set()
    for shape_layer, box in shapes:
        if shape_layer != layer or box is None:
            continue
        offset = box[1] if height is None else box[3] - height
        if abs(offset) < 1e-9:
            spans.add((round(box[0] * 1e6), round(box[2] * 1e6)))
    return spans


def span_text(spans):
    return ", ".join(f"{low / 1e6:.3f} to {high / 1e6:.3f}" for low, high in sorted(spans)) or "none"


def check_abutment(path, report):
    try:
        library = Library()
        library.read(path)
        blocks = [m for m in library.macros.values() if m["class"].startswith("BLOCK")]
        if len(blocks) != 1:
            raise CheckError(f"{path} holds {len(blocks)} block macros, expected one")
        macro = blocks[0]
    except (CheckError, OSError, ValueError, IndexError) as error:
        report.item("block abutment", [f"the block LEF could not be read: {type(error).__name__}: {error}"])
        return

    pins = macro["pins"]
    height = macro["size"][1]
    if height <= 0:
        report.item("block abutment", [f"{macro['name']} has no height in {path}"])
        return
    problems = []
    for name, pin in sorted(pins.items()):
        if any(box is None for _, box in pin["shapes"]):
            problems.append(f"pin {name} has a polygon, which this check does not read")

    # the upper copy stands at the block's height, so its south edge is the lower copy's north edge
    pairs = 0
    for south_base, north_base in zip(CHAIN_PORTS["south"], CHAIN_PORTS["north"]):
        south = {n for n in pins if re.fullmatch(rf"{south_base}(\[\d+\])?", n)}
        north = {n for n in pins if re.fullmatch(rf"{north_base}(\[\d+\])?", n)}
        if not south:
            problems.append(f"no pin {south_base} in {macro['name']}")
        if not north:
            problems.append(f"no pin {north_base} in {macro['name']}")
        for name in sorted(north - {n.replace(south_base, north_base) for n in south}):
            problems.append(f"north pin {name} has no south pin")
        for name in sorted(south):
            partner = name.replace(south_base, north_base)
            if partner not in north:
                problems.append(f"south pin {name} has no north pin {partner}")
                continue
            layers = {layer for layer, _ in pins[name]["shapes"] + pins[partner]["shapes"]}
            met = False
            for layer in sorted(layers):
                upper = edge_spans(pins[name]["shapes"], layer)
                lower = edge_spans(pins[partner]["shapes"], layer, height)
                if upper != lower:
                    problems.append(f"{partner} on {layer} at x {span_text(lower)} meets "
                                    f"{name} at x {span_text(upper)}")
                met = met or bool(upper)
            if not met:
                problems.append(f"{name} and {partner} have no shapes on the south and north edges")
            pairs += 1

    straps = 0
    edges = {}
    for net in ("VDD", "VSS"):
        pin = pins.get(net)
        if pin is None:
            problems.append(f"no supply pin {net} in {macro['name']}")
            continue
        upper = edge_spans(pin["shapes"], ABUTMENT_SUPPLY_LAYER)
        lower = edge_spans(pin["shapes"], ABUTMENT_SUPPLY_LAYER, height)
        edges[net] = (lower, upper)
        if not lower or not upper:
            problems.append(f"{net} has no {ABUTMENT_SUPPLY_LAYER} strap on the "
                            f"{'north' if not lower else 'south'} edge")
        for span in sorted(lower - upper):
            problems.append(f"{net} {ABUTMENT_SUPPLY_LAYER} strap at x {span_text([span])} on the north edge "
                            f"meets no {net} strap on the south edge")
        for span in sorted(upper - lower):
            problems.append(f"{net} {ABUTMENT_SUPPLY_LAYER} strap at x {span_text([span])} on the south edge "
                            f"meets no {net} strap on the north edge")
        straps += len(lower & upper)
    for net, other in (("VDD", "VSS"), ("VSS", "VDD")):
        if net in edges and other in edges:
            for low, high in edges[net][0]:
                for other_low, other_high in edges[other][1]:
                    if low < other_high and other_low < high:
                        problems.append(f"{net} strap at x {span_text([(low, high)])} touches {other} strap "
                                        f"at x {span_text([(other_low, other_high)])}")
    report.item("block abutment", problems,
                f"{pairs} chain pins and {straps} {ABUTMENT_SUPPLY_LAYER} straps meet at {height:.3f} um")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="placed tile DEF")
    parser.add_argument("--block", required=True, help="placed block DEF")
    parser.add_argument("--block-lef", required=True, help="block LEF, stacked on itself at its height")
    parser.add_argument("--lef", action="append", help="technology and cell LEF (default: the kit's)")
    parser.add_argument("--floorplan", default=os.path.join(ROOT, "flow", "gibli_cpr", "floorplan.tcl"),
                        help="floorplan script that holds the band height")
    args = parser.parse_args()

    lefs = args.lef or ([os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
                        + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))))
    report = Report(listed_misses())
    try:
        library = Library()
        for lef in lefs:
            library.read(lef)
        tile = Design(args.tile, library)
        library.macros[tile.name] = {
            "name": tile.name, "class": "BLOCK", "pins": {},
            "size": (tile.die[2] - tile.die[0], tile.die[3] - tile.die[1])}
        block = Design(args.block, library)
        tile_chains = {}
        check_tile(tile, library, report, tile_chains)
        check_block(block, tile, library, report, plan_setting(args.floorplan, "band_height"), tile_chains)
    except (CheckError, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL the check could not run: {type(error).__name__}: {error}")
        report.failed += 1
    check_abutment(args.block_lef, report)
    for key in sorted(set(report.listed) - report.seen):
        if key.startswith("floorplan_"):
            print(f"FAIL pending row {key} names no item of this check")
            report.failed += 1
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed, {report.missed} listed misses")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
