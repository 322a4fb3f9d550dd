#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    ports = set()
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                declaration = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if declaration:
                    name = declaration.group(5)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports.add(f"{name}[{bit}]")
                    else:
                        ports.add(name)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = {"name": plain(match.group(2)), "master": match.group(1), "pins": {}}
                continue
            if line.strip() == ");":
                cells[current["name"]] = current
                current = None
                continue
            match = CONNECTION.match(line)
            if match and not match.group(2).lstrip().startswith("{"):
                current["pins"][match.group(1)] = plain(match.group(2))
    if current is not None:
        sys.exit(f"{path}: instance {current['name']} is not closed")
    return cells, ports


def read_registers(path):
    """RTL name -> (instance, output pin, polarity)."""
    registers = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            source, fate, instance, pin, polarity = fields[:5]
            if fate == "kept":
                registers[source] = (instance, pin, polarity)
    return registers


def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG"))


def tcl(value):
    if re.search(r"[{}\s]", value):
        sys.exit(f"name not quotable in Tcl: {value}")
    return "{" + value + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--registers", required=True, help="its register record")
    parser.add_argument("--start-registers", required=True, help="register record of the routed database's synthesis")
    parser.add_argument("--changed", required=True, nargs="+", help="RTL names of the changed registers, * allowed")
    parser.add_argument("--partner", action="append", default=[],
                        help="NEW=OLD: a new register takes the clock leaf, scan enable and chain place of OLD")
    parser.add_argument("--prefix", default="eco_", help="prefix of copied cells and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    partners = dict(entry.split("=", 1) for entry in args.partner)
    cells, ports = read_netlist(args.netlist)
    registers = read_registers(args.registers)
    start_registers = read_registers(args.start_registers)

    drivers = {}
    for cell in cells.values():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell["name"], pin)
    instance_source = {instance: source for source, (instance, _, _) in registers.items()}

    changed = sorted(source for source in registers
                     if any(matches(source, pattern) for pattern in args.changed))
    for pattern in args.changed:
        if not any(matches(source, pattern) for source in registers):
            sys.exit(f"no register of the netlist matches {pattern}")

    kept = []
    added = []
    for source in changed:
        instance = registers[source][0]
        if source in start_registers:
            if start_registers[source][1:] != registers[source][1:]:
                sys.exit(f"{source}: output pin or polarity differs between the two syntheses")
            kept.append((source, instance, start_registers[source][0]))
        else:
            added.append((source, instance))

    # backward trace from every changed register's D input
    cone = set()
    boundary = {}
    queue = deque(cells[registers[source][0]]["pins"]["D"] for source in changed)
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net in drivers:
            name, pin = drivers[net]
            cell = cells[name]
            if is_register(cell["master"]):
                source = instance_source.get(name)
                if source is None:
                    sys.exit(f"{name} drives {net} but has no register record")
                if source in start_registers and source not in [entry[0] for entry in added]:
                    old_instance, old_pin, _ = start_registers[source]
                    if old_pin != pin or registers[source][1:] != start_registers[source][1:]:
                        sys.exit(f"{source}: output pin or polarity differs between the two syntheses")
                    boundary[net] = f"register {tcl(old_instance)} {old_pin}"
                else:
                    boundary[net] = f"new {tcl(name)} {pin}"
                continue
            cone.add(name)
            for input_pin, input_net in cell["pins"].items():
                if input_pin not in OUTPUT_PINS:
                    queue.append(input_net)
        elif net in ports:
            boundary[net] = f"port {tcl(net)}"
        else:
            sys.exit(f"the cone reaches {net}, which nothing of the netlist drives")

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_cone.py from {args.netlist}\n")
        out.write(f"# {len(cone)} cells, {len(kept)} changed registers kept, {len(added)} new registers\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            cell = cells[name]
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(cell["pins"].items()))
            out.write(f"  {{{tcl(args.prefix + name)} {cell['master']} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net in sorted(boundary):
            out.write(f"  {tcl(net)} {{{boundary[net]}}}\n")
        out.write("}\n")
        out.write("set eco_kept_registers {\n")
        for source, instance, old_instance in kept:
            out.write(f"  {{{tcl(old_instance)} {tcl(cells[instance]['pins']['D'])}}}\n")
        out.write("}\n")
        out.write("set eco_new_registers {\n")
        for source, instance in added:
            cell = cells[instance]
            partner_source = partners.get(source)
            if partner_source not in start_registers or partner_source not in registers:
                sys.exit(f"{source}: its partner {partner_source} is not a register of both syntheses")
            partner_cell = cells[registers[partner_source][0]]
            if partner_cell["pins"]["CLK"] != cell["pins"]["CLK"]:
                sys.exit(f"{source}: its partner {partner_source} is on another clock net")
            partner = start_registers[partner_source][0]
            out.write(f"  {{{tcl(instance)} {cell['master']} {tcl(cell['pins']['D'])} {tcl(partner)}}}\n")
        out.write("}\n")
        out.write(f"set eco_prefix {args.prefix}\n")

    print(f"eco cone: {len(cone)} cells, {len(boundary)} boundary nets, "
          f"{len(kept)} changed registers kept, {len(added)} new registers")


if __name__ == "__main__":
    main()
