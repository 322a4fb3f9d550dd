#!/usr/bin/env python3
"""Port timing of each Liberty view against the same quantities timed on the routed netlist."""

import argparse
import bisect
import re
import sys

LIMIT_PS = 10.0
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}
TABLES = {
    ("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
    ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
    ("late", "rise"): "cell_rise", ("late", "fall"): "cell_fall",
    ("early", "rise"): "cell_rise", ("early", "fall"): "cell_fall",
}


class CheckError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def walk(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.walk(kind)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    """The library as a tree of groups, with simple and complex attributes on each."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)

    root = Group("root", [])
    stack = [root]
    position = 0
    try:
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                stack.pop()
                position += 1
                continue
            if word == ";":
                position += 1
                continue
            follow = tokens[position + 1]
            if follow == ":":
                stack[-1].attributes[word] = unquote(tokens[position + 2])
                position += 3
            elif follow == "(":
                close = tokens.index(")", position + 2)
                args = [unquote(token) for token in tokens[position + 2:close] if token != ","]
                if tokens[close + 1] == "{":
                    group = Group(word, args)
                    stack[-1].children.append(group)
                    stack.append(group)
                    position = close + 2
                else:
                    stack[-1].attributes[word] = args
                    position = close + 1
            else:
                raise CheckError(f"{path}: unexpected '{follow}' after '{word}'")
    except (IndexError, ValueError):
        raise CheckError(f"{path}: ends inside a group or a statement")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(item) for item in text.split(",")]


class Table:
    def __init__(self, group, templates):
        name = group.args[0] if group.args else "scalar"
        template = templates.get(name)
        if name != "scalar" and template is None:
            raise CheckError(f"table template {name} is not defined")
        self.variables = []
        self.indices = []
        for axis in ("1", "2"):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            index = group.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0]))
        rows = [numbers(row) for row in group.attributes.get("values", [])]
        if len(self.variables) == 2:
            self.values = rows
        elif rows:
            self.values = rows[0]
        else:
            raise CheckError(f"table {group.kind} holds no values")

    def lookup(self, inputs):
        point = [inputs[variable] for variable in self.variables]
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, point[0])
        column = [interpolate(self.indices[1], row, point[1]) for row in self.values]
        return interpolate(self.indices[0], column, point[0])


def interpolate(index, values, x):
    """Linear between the two nearest indices, and beyond the ends along the last pair, as a timer does."""
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def liberty_cell(path, name):
    """Templates, the clock pin's name and the pin groups of one cell."""
    root = parse_liberty(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == [name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {name}")
    pins = {pin.args[0]: pin for pin in cells[0].walk("pin")}
    clocks = [pin for pin, group in pins.items() if group.attributes.get("clock") == "true"]
    if len(clocks) != 1:
        raise CheckError(f"{path}: {len(clocks)} clock pins, expected one")
    return templates, clocks[0], pins


def liberty_value(templates, clock, pin, kind, edge, inputs):
    """The model's value of a quantity, the worst over its arcs, or None where it has no arc."""
    if kind in CHECK_TYPES:
        arcs = [group for group in pin.find("timing")
                if group.attributes.get("timing_type") == CHECK_TYPES[kind] and group.attributes.get("related_pin") == clock]
    else:
        arcs = [group for group in pin.find("timing")
                if group.attributes.get("timing_type") == "rising_edge" and group.attributes.get("related_pin") == clock]
    values = []
    for arc in arcs:
        tables = arc.find(TABLES[kind, edge])
        if len(tables) != 1:
            raise CheckError(f"{pin.args[0]}: {len(tables)} {TABLES[kind, edge]} tables in an arc")
        values.append(Table(tables[0], templates).lookup(inputs))
    if not values:
        return None
    return min(values) if kind == "early" else max(values)


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["port", "kind", "edge", "value_ps", "clock_slew_ps", "index_2"]:
        raise CheckError(f"{path}: not a table of port quantities")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in CHECK_TYPES and fields[1] not in ("late", "early"):
            raise CheckError(f"{path}: unparsed line: {line}")
        port, kind, edge, value, clock_slew, second = fields
        try:
            rows.append((port, kind, edge, None if value == "-" else float(value), float(clock_slew), float(second)))
        except ValueError:
            raise CheckError(f"{path}: unparsed line: {line}")
    if not rows:
        raise CheckError(f"{path}: no ports")
    return rows


def compare(level, liberty, table):
    """Differences in ps of every quantity that both sides time, and the quantities that only one side has."""
    templates, clock, pins = liberty_cell(liberty, level)
    differences = []
    unmatched = []
    timed = set()
    for port, kind, edge, value, clock_slew, second in read_table(table):
        pin = pins.get(port)
        if pin is None:
            unmatched.append(f"{port}: not a pin of the model")
            continue
        timed.add(port)
        if kind in CHECK_TYPES:
            inputs = {"related_pin_transition": clock_slew, "constrained_pin_transition": second}
        else:
            load = second + float(pin.attributes.get("capacitance", 0.0))
            inputs = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
        try:
            model = liberty_value(templates, clock, pin, kind, edge, inputs)
        except KeyError as error:
            raise CheckError(f"{liberty}: {port} has a table on {error}")
        if model is None and value is None:
            continue
        if model is None or value is None:
            side = "the model" if model is None else "the netlist"
            unmatched.append(f"{port} {kind} {edge}: no arc in {side}")
            continue
        differences.append((abs(model - value), port, kind, edge, model, value))
    for port in sorted(set(pins) - timed - {clock}):
        if pins[port].find("timing"):
            unmatched.append(f"{port}: timed in the model only")
    return differences, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", nargs=4, action="append", required=True, metavar=("LEVEL", "CORNER", "LIBERTY", "TABLE"),
                        help="a Liberty view and the netlist's table of the same level and corner")
    args = parser.parse_args()

    misses = 0
    for level, corner, liberty, table in args.view:
        try:
            differences, unmatched = compare(level, liberty, table)
        except CheckError as error:
            print(f"{level} {corner}: {error}")
            print("FAIL liberty check: cannot run")
            return 1
        if not differences:
            print(f"{level} {corner}: no quantity timed on both sides")
            print("FAIL liberty check: cannot run")
            return 1

        differences.sort(reverse=True)
        worst = differences[0][0]
        print(f"FIGURE liberty_error_ps_{level}_{corner} {worst:.2f}")
        print(f"{level} {corner}: {len(differences)} quantities, {len(unmatched)} on one side only")
        for difference, port, kind, edge, model, value in differences[:3]:
            print(f"  {port} {kind} {edge}: model {model:.2f} ps, netlist {value:.2f} ps")
        for line in unmatched[:10]:
            print(f"  {line}")
        over = [item for item in differences if item[0] > LIMIT_PS]
        if over or unmatched:
            print(f"  {len(over)} over {LIMIT_PS:g} ps")
            misses += 1

    if misses:
        print(f"FAIL liberty check: {misses} of {len(args.view)} views miss")
        return 1
    print(f"PASS liberty check: {len(args.view)} views within {LIMIT_PS:g} ps on every port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
