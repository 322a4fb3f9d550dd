#!/usr/bin/env python3
"""Where the power of a level goes: by group, module, cell family, and its largest instances and nets."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.005
GROUPS = ("clock", "sequential", "combinational", "macro")
KINDS = ("internal", "switching", "leakage")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NETS_HEADER = ["instance", "pin", "net", "loads", "capacitance_ff", "toggles_per_ns"]
UNCOUNTED = ("fill and taps", "spares", "macros")
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")

# kinds of cell by the name the layout gives them, first match wins
PREFIXES = [
    ("clkbuf", "clock tree"),
    ("clock_", "block clock tree"),
    ("rebuffer", "timing repair"),
    ("remap", "logic rebuilt by repair"),
    ("hold", "hold repair"),
    ("max_length", "long-wire repair"),
    ("load_slew", "slew repair"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("scan_out_buffer", "scan"),
    ("eco_", "ECO cells"),
    ("spare_", "spares"),
    ("FILLER", "fill and taps"),
    ("TAP", "fill and taps"),
    ("PHY", "fill and taps"),
]


class BreakdownError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f"{where}: not a number: {text!r}")
    if not math.isfinite(value) or value < 0:
        raise BreakdownError(f"{where}: not a power: {text!r}")
    return value


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")


def read_instances(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != HEADER:
        raise BreakdownError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    cells = {}
    for count, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}:{count}"
        if len(fields) != len(HEADER):
            raise BreakdownError(f"{where}: unparsed line: {line!r}")
        name, master = fields[:2]
        if name in cells:
            raise BreakdownError(f"{where}: {name} is listed twice")
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
            raise BreakdownError(f"{where}: {name}'s total is not the sum of its parts")
        cells[name] = {"cell": master, "internal": internal, "switching": switching, "leakage": leakage, "total": total}
    if not cells:
        raise BreakdownError(f"{path}: no instances")
    return cells


def read_classes(path, cells):
    """The instances of the clock and sequential groups, and macros, as sign-off's clocks.log lists them."""
    classes = {}
    for count, line in enumerate(read_lines(path), start=1):
        words = line.split()
        if not words or words[0] == "CLOCK" or words == ["SCRIPT", "FINISHED"]:
            continue
        if len(words) != 3 or words[0] != "GROUP" or words[1] not in GROUPS:
            raise BreakdownError(f"{path}:{count}: unparsed line: {line!r}")
        if words[2] not in cells:
            raise BreakdownError(f"{path}:{count}: {words[2]} is not in the instance table")
        if words[2] in classes:
            raise BreakdownError(f"{path}:{count}: {words[2]} is in two groups")
        classes[words[2]] = words[1]
    if not classes:
        raise BreakdownError(f"{path}: no clock or sequential instance")
    return classes


def read_nets(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != NETS_HEADER:
        raise BreakdownError(f"{path}: the first line is not the header {' '.join(NETS_HEADER)}")
    nets = defaultdict(list)
    for count, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(NETS_HEADER):
            raise BreakdownError(f"{path}:{count}: unparsed line: {line!r}")
        where = f"{path}:{count}"
        nets[fields[0]].append({"pin": fields[1], "net": fields[2], "loads": int(number(fields[3], where)),
                                "capacitance": number(fields[4], where), "toggles": number(fields[5], where)})
    return nets


def read_report(path, scope=None):
    """Group rows, in watts, of one scope's report_power in a file of one or more scopes."""
    lines = read_lines(path)
    row = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)" + r"\s+([-+0-9.eE]+)" * 4 + r"\s+[0-9.]+%$")
    found = {}
    current = None
    for count, line in enumerate(lines, start=1):
        if line.startswith("scope "):
            current = line.split(" ", 1)[1]
            found[current] = {"rows": {}}
            continue
        if current is None:
            raise BreakdownError(f"{path}:{count}: text ahead of the first scope: {line!r}")
        unread = re.fullmatch(r"unread pins (\d+) of (\d+)", line)
        match = row.match(line)
        if unread:
            found[current]["unread"] = (int(unread.group(1)), int(unread.group(2)))
        elif match:
            values = [number(text, f"{path}:{count}") for text in match.groups()[1:]]
            found[current]["rows"][match.group(1).lower()] = dict(zip(KINDS + ("total",), values))
        elif not (re.fullmatch(r"-+|\s*Group\s+Internal\s+Switching\s+Leakage\s+Total", line)
                  or re.fullmatch(r"\s+Power\s+Power\s+Power\s+Power \(Watts\)", line)
                  or re.fullmatch(r"(\s+[0-9.]+%){3}", line)):
            raise BreakdownError(f"{path}:{count}: unparsed line: {line!r}")
    if scope is None:
        if len(found) != 1:
            raise BreakdownError(f"{path}: {len(found)} scopes, expected one")
        scope = next(iter(found))
    if scope not in found:
        raise BreakdownError(f"{path}: no report of scope {scope}")
    report = found[scope]
    missing = [name for name in ("sequential", "combinational", "clock", "macro", "total") if name not in report["rows"]]
    if missing or "unread" not in report:
        raise BreakdownError(f"{path}: scope {scope} has no complete power report")
    report["scope"] = scope
    return report


class Level:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.name = self.folder.name
        if (self.folder / "report.json").exists():
            self.kind = "sign-off"
            power = self.folder / "power"
            self.cells = read_instances(power / "instances.tsv")
            self.classes = read_classes(power / "clocks.log", self.cells)
            self.nets = None
            self.reference = self.signoff_figures(self.folder / "report.json")
            self.unread = None
        elif (self.folder / "power.rpt").exists():
            self.kind = "full load"
            self.cells = read_instances(self.folder / "instances.tsv")
            self.classes = read_classes(self.folder / "clocks.log", self.cells)
            self.nets = read_nets(self.folder / "nets.tsv")
            report = read_report(self.folder / "power.rpt")
            self.scope = report["scope"]
            self.reference = {"file": str(self.folder / "power.rpt"), "rows": report["rows"]}
            self.unread = report["unread"]
        else:
            raise BreakdownError(f"{folder}: neither a sign-off folder (report.json) nor a table folder (power.rpt)")

        for name, cell in self.cells.items():
            group = self.classes.get(name, "combinational")
            # sign-off lists a macro among the registers; a master outside the kit is a macro
            if not KIT_CELL.match(cell["cell"]) and cell["cell"] not in ("", "NULL"):
                group = "macro"
            cell["group"] = group
            cell["kind"], cell["module"] = self.category(name, cell["cell"], group)
        self.macros = [name for name, cell in self.cells.items() if cell["group"] == "macro"]

        # sign-off counts each macro at its own figure, which its table leaves out
        self.macro_figure = 0.0
        if self.kind == "sign-off" and self.reference["macro_mw"] > 0:
            if any(self.cells[name]["total"] for name in self.macros):
                raise BreakdownError(f"{self.folder}: macros with power in the table and in report.json")
            self.macro_figure = self.reference["macro_mw"] * 1e-3

    def signoff_figures(self, path):
        try:
            report = json.loads(Path(path).read_text())
            figures = report["figures"]
            values = {key: float(figures[f"{key}_power_mw"]) for key in ("internal", "switching", "leakage",
                                                                      "clock", "sequential", "combinational", "macro")}
            values["power_mw"] = float(figures["power_mw"])
            values["macro_mw"] = values.pop("macro")
            values["name"] = report["name"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise BreakdownError(f"{path}: no power figures ({error})")
        values["file"] = str(path)
        return values

    @staticmethod
    def category(name, master, group):
        """Kind of cell and the module or prefix it is counted under."""
        if group == "macro":
            return "macros", register_module(name)
        for prefix, kind in PREFIXES:
            if name.startswith(prefix):
                return kind, prefix.rstrip("_") + "*"
        if family(master).startswith("TIE"):
            return "tie cells", family(master)
        if group == "sequential":
            return "registers", register_module(name)
        if group == "clock" and "." in name:
            return "clock gates", register_module(name)
        if re.fullmatch(r"_\d+_", name):
            return "synthesized logic", "_N_"
        return "other", register_module(name)

    def sums(self):
        table = {group: dict.fromkeys(KINDS + ("total",), 0.0) for group in GROUPS}
        for cell in self.cells.values():
            for key in KINDS + ("total",):
                table[cell["group"]][key] += cell[key]
        if self.macro_figure:
            table["macro"]["total"] = self.macro_figure
        return table

    def check(self):
        """Totals against the level's own report; returns the lines that say so."""
        table = self.sums()
        total = sum(row["total"] for row in table.values())
        if self.kind == "sign-off":
            reference = self.reference
            pairs = [("total", total * 1e3, reference["power_mw"])]
            pairs += [(group, table[group]["total"] * 1e3, reference[group]) for group in GROUPS[:3]]
            pairs += [(kind, sum(table[group][kind] for group in GROUPS[:3]) * 1e3, reference[kind]) for kind in KINDS]
            pairs.append(("macro", table["macro"]["total"] * 1e3, reference["macro_mw"]))
            scale = reference["power_mw"]
        else:
            rows = self.reference["rows"]
            pairs = [("total", total * 1e3, rows["total"]["total"] * 1e3)]
            pairs += [(group, table[group]["total"] * 1e3, rows[group]["total"] * 1e3) for group in GROUPS]
            pairs += [(kind, sum(table[group][kind] for group in GROUPS) * 1e3, rows["total"][kind] * 1e3) for kind in KINDS]
            scale = rows["total"]["total"] * 1e3
        if scale <= 0:
            raise BreakdownError(f"{self.reference['file']}: no power")
        for name, ours, theirs in pairs:
            if abs(ours - theirs) > TOLERANCE * scale:
                raise BreakdownError(f"{self.folder}: {name} power {ours:.4f} mW against {theirs:.4f} mW in "
                                     f"{self.reference['file']}, more than {TOLERANCE:.1%} of {scale:.4f} mW apart")
        return f"{total * 1e3:.4f} mW against {pairs[0][2]:.4f} mW in {self.reference['file']}, every group within {TOLERANCE:.1%}"


def register_module(name):
    """First level of an RTL path with generate indices folded, or the base name of a flat register."""
    head = name.split(".", 1)[0] if "." in name else re.sub(r"(\[\d+\])+(\$_.*)?$", "", name.split("$_")[0])
    return re.sub(r"\[\d+\]", "[*]", head)


def idle(cell):
    """A working cell that neither switches nor has internal power."""
    return cell["kind"] not in UNCOUNTED and cell["internal"] == 0 and cell["switching"] == 0


def family(master):
    match = KIT_CELL.match(master)
    return match.group(1) if match else master


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def microwatts(value):
    return f"{value * 1e6:.1f}"


def table(title, header, rows, note=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    for number, row in enumerate([header] + rows):
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    if note:
        lines += ["", note]
    return "\n".join(lines) + "\n"


def groups_table(level):
    sums = level.sums()
    total = sum(row["total"] for row in sums.values())
    counts = defaultdict(int)
    for cell in level.cells.values():
        if cell["kind"] != "fill and taps":
            counts[cell["group"]] += 1
    rows = []
    for group in GROUPS:
        row = sums[group]
        if group == "macro" and not level.macros:
            continue
        kinds = [milliwatts(row[kind]) for kind in KINDS]
        if group == "macro" and level.macro_figure:
            kinds = ["", "", ""]
        rows.append([group, counts[group], *kinds, milliwatts(row["total"]), f"{row['total'] / total:.1%}"])
    rows.append(["total", sum(counts.values()), *(milliwatts(sum(sums[g][kind] for g in GROUPS)) for kind in KINDS),
                 milliwatts(total), "100.0%"])
    note = None
    if level.macro_figure:
        note = (f"The {len(level.macros)} macros are counted at their own sign-off figure, "
                f"{level.macro_figure * 1e3 / len(level.macros):.4f} mW each, which has no split by kind.")
    return table("Power by group (mW)", ["group", "cells", *KINDS, "total", "share"], rows, note)


def modules_table(level):
    sums = defaultdict(lambda: {"cells": 0, "idle": 0, **dict.fromkeys(KINDS + ("total",), 0.0)})
    for name, cell in level.cells.items():
        if cell["kind"] == "fill and taps":
            continue
        row = sums[(cell["kind"], cell["module"])]
        row["cells"] += 1
        row["idle"] += idle(cell)
        for key in KINDS + ("total",):
            row[key] += cell[key]
    if level.macro_figure:
        for key in sums:
            if key[0] == "macros":
                sums[key]["total"] = level.macro_figure
    total = sum(row["total"] for row in sums.values())
    rows = []
    for (kind, module), row in sorted(sums.items(), key=lambda item: -item[1]["total"]):
        idle_cells = row["idle"] if kind not in UNCOUNTED else ""
        rows.append([module, kind, row["cells"], idle_cells, *(milliwatts(row[key]) for key in KINDS),
                     milliwatts(row["total"]), f"{row['total'] / total:.1%}"])
    note = ("Registers and clock gates are counted under their first RTL level (generate indices as [*]) or, "
            "at the top of the level, under their base name. Other cells go by the prefix of their name, "
            "_N_ being synthesized logic. Idle cells have neither internal nor switching power.")
    return table("Power by module and kind of cell (mW)",
                 ["module or prefix", "kind", "cells", "idle", *KINDS, "total", "share"], rows, note)


def kinds_table(level):
    sums = defaultdict(lambda: [0, 0.0])
    for cell in level.cells.values():
        if cell["kind"] == "fill and taps":
            continue
        sums[cell["kind"]][0] += 1
        sums[cell["kind"]][1] += cell["total"]
    if level.macro_figure:
        sums["macros"][1] = level.macro_figure
    total = sum(value for _, value in sums.values())
    rows = [[kind, count, milliwatts(value), f"{value / total:.1%}"]
            for kind, (count, value) in sorted(sums.items(), key=lambda item: -item[1][1])]
    return table("Power by kind of cell (mW)", ["kind", "cells", "total", "share"], rows)


def families_table(level, count):
    sums = defaultdict(lambda: {"cells": 0, **dict.fromkeys(KINDS + ("total",), 0.0)})
    for cell in level.cells.values():
        if cell["group"] == "macro" or cell["kind"] == "fill and taps":
            continue
        row = sums[family(cell["cell"])]
        row["cells"] += 1
        for key in KINDS + ("total",):
            row[key] += cell[key]
    ordered = sorted(sums.items(), key=lambda item: -item[1]["total"])
    total = sum(row["total"] for _, row in ordered)
    rows = [[name, row["cells"], *(milliwatts(row[key]) for key in KINDS), milliwatts(row["total"]),
             f"{row['total'] / total:.1%}"] for name, row in ordered[:count]]
    rest = ordered[count:]
    if rest:
        rows.append([f"{len(rest)} other families", sum(row["cells"] for _, row in rest),
                     *(milliwatts(sum(row[key] for _, row in rest)) for key in KINDS),
                     milliwatts(sum(row["total"] for _, row in rest)),
                     f"{sum(row['total'] for _, row in rest) / total:.1%}"])
    return table("Power by cell family, macros, fill and taps left out (mW)",
                 ["family", "cells", *KINDS, "total", "share"], rows)


def instances_table(level, count, groups):
    cells = [(name, cell) for name, cell in level.cells.items() if cell["group"] in groups and cell["group"] != "macro"]
    ordered = sorted(cells, key=lambda item: -item[1]["total"])[:count]
    rows = [[name, cell["cell"], cell["group"], cell["kind"], *(microwatts(cell[key]) for key in KINDS),
             microwatts(cell["total"])] for name, cell in ordered]
    title = f"The {count} largest instances" + ("" if "clock" in groups else ", clock group left out")
    note = "Macros are left to the group table." if level.macros else None
    return table(f"{title} (uW)", ["instance", "cell", "group", "kind", *KINDS, "total"], rows, note)


def net_rows(level, nets, own, groups):
    """Each driven net with its share of the driver's switching power."""
    rows = []
    for name, cell in level.cells.items():
        if cell["switching"] == 0 or cell["group"] not in groups:
            continue
        outputs = nets.get(name) if nets else None
        if nets and not outputs:
            raise BreakdownError(f"{level.folder}: {name} has switching power and drives no net in the nets table")
        if not outputs:
            rows.append({"net": "?", "driver": name, "cell": cell["cell"], "loads": "", "capacitance": None,
                         "toggles": None, "switching": cell["switching"]})
            continue
        # switching power goes with capacitance times toggle rate, which shares a driver's power among
        # its nets; toggles of another workload cannot, so those nets stay in one row
        weights = [output["capacitance"] * output["toggles"] for output in outputs]
        if own and len(outputs) > 1 and sum(weights) > 0:
            for output, weight in zip(outputs, weights):
                rows.append({**output, "driver": f"{name}/{output['pin']}", "cell": cell["cell"],
                             "switching": cell["switching"] * weight / sum(weights)})
            continue
        names = [output["net"] for output in outputs]
        rows.append({"net": ", ".join(names[:2]) + (f" and {len(names) - 2} more" if len(names) > 2 else ""),
                     "driver": name, "cell": cell["cell"], "loads": sum(output["loads"] for output in outputs),
                     "capacitance": sum(output["capacitance"] for output in outputs),
                     "toggles": outputs[0]["toggles"] if own and len(outputs) == 1 else None,
                     "switching": cell["switching"]})
    return rows


def nets_table(level, nets, own, count, groups):
    ordered = sorted(net_rows(level, nets, own, groups), key=lambda row: -row["switching"])[:count]
    rows = []
    for row in ordered:
        line = [row["net"], row["driver"], row["cell"], row["loads"],
                "" if row["capacitance"] is None else f"{row['capacitance']:.2f}"]
        if own:
            line.append("" if row["toggles"] is None else f"{row['toggles']:.3f}")
        rows.append(line + [microwatts(row["switching"])])
    header = ["net", "driver", "cell", "loads", "cap (fF)"] + (["toggles/ns"] if own else []) + ["switching"]
    if own:
        note = "A driver with several outputs shares its switching power among its nets by capacitance times toggle rate."
    else:
        note = ("The nets are named from another run of the same layout. A driver with several outputs keeps "
                "them in one row, with their loads and capacitance summed.")
    title = f"The {count} largest nets by switching power" + ("" if "clock" in groups else ", clock group left out")
    return table(f"{title} (uW)", header, rows, note)


def idle_lines(level):
    counts = defaultdict(int)
    for cell in level.cells.values():
        if idle(cell):
            counts[cell["kind"]] += 1
    lines = ["Cells with neither internal nor switching power, spares left out: "
             + (", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) or "none")]
    if level.unread:
        lines.append(f"Pins whose activity was not read from the dump: {level.unread[0]} of {level.unread[1]}")
    return "\n".join(lines) + "\n"


def spread_table(levels):
    rows = []
    totals = []
    for level in levels:
        sums = level.sums()
        total = sum(row["total"] for row in sums.values())
        totals.append(total)
        rows.append([level.name, *(milliwatts(sums[group]["total"]) for group in GROUPS),
                     *(milliwatts(sum(sums[g][kind] for g in GROUPS)) for kind in KINDS), milliwatts(total)])
    mean = sum(totals) / len(totals)
    note = (f"Sum {sum(totals) * 1e3:.3f} mW, mean {mean * 1e3:.3f} mW, from {min(totals) * 1e3:.3f} to "
            f"{max(totals) * 1e3:.3f} mW ({(max(totals) - min(totals)) / mean:.1%} of the mean).")
    return table("Totals of each folder (mW)", ["folder", *GROUPS, *KINDS, "total"], rows, note)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folders", nargs="+",
                        help="sign-off folders (report.json, power/instances.tsv, power/clocks.log) or folders of "
                        "power_instances.tcl (instances.tsv, clocks.log, nets.tsv, power.rpt); the first is broken "
                        "down, and several get a table of their totals")
    parser.add_argument("--nets", help="nets.tsv of the same layout, for a sign-off folder")
    parser.add_argument("--reference", help="a file of report_power by scope that each table folder must match too")
    parser.add_argument("--count", type=int, default=15, help="largest instances and nets listed")
    parser.add_argument("--families", type=int, default=20, help="cell families listed")
    args = parser.parse_args()

    try:
        levels = [Level(folder) for folder in args.folders]
        checks = [f"{level.name}: {level.check()}" for level in levels]
        if args.reference:
            for level in levels:
                if level.kind != "full load":
                    raise BreakdownError(f"{level.folder}: --reference is for table folders only")
                theirs = read_report(args.reference, level.scope)
                for row in ("total",) + GROUPS:
                    for key in KINDS + ("total",):
                        ours = level.reference["rows"][row][key]
                        if abs(ours - theirs["rows"][row][key]) > TOLERANCE * theirs["rows"]["total"]["total"]:
                            raise BreakdownError(f"{level.folder}: {row} {key} {ours:.4e} W against "
                                                 f"{theirs['rows'][row][key]:.4e} W in {args.reference}")
                checks.append(f"{level.name}: its report matches scope {level.scope} of {args.reference}")
        first = levels[0]
        nets = first.nets
        if args.nets:
            nets = read_nets(args.nets)
        sections = []
        if len(levels) > 1:
            sections.append(spread_table(levels))
        sections += [groups_table(first), kinds_table(first), modules_table(first), families_table(first, args.families)]
        own = nets is not None and nets is first.nets
        for groups in (GROUPS, GROUPS[1:]):
            sections += [instances_table(first, args.count, groups), nets_table(first, nets, own, args.count, groups)]
        sections.append(idle_lines(first))
    except BreakdownError as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1

    title = f"{first.name} ({first.kind}"
    title += f", {first.reference['name']})" if first.kind == "sign-off" else f", scope {first.scope})"
    print(title)
    print("=" * len(title))
    print()
    print("\n".join(checks))
    print()
    print("\n".join(sections), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
