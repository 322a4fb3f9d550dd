#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports of its top module made inner wires.

Usage: drop_outputs.py NETLIST OUT TOP PORT...

The ports leave the module header, and their declarations become wires, so
the cells that drove them stay connected and drive nothing outside.
"""
import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
    if not start:
        sys.exit(f"no module {top} in {source}")
    head_end = text.index(");", start.end())
    end = text.index("endmodule", head_end)

    header = text[start.end():head_end].split(",")
    kept = [item for item in header if item.strip().lstrip("\\").strip() not in ports]
    if len(header) - len(kept) != len(ports):
        sys.exit(f"found {len(header) - len(kept)} of {len(ports)} ports in the header of {top}")

    names = "|".join(re.escape(port) for port in ports)
    declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?(%s)\s*;)" % names, re.M)
    body, count = declaration.subn(r"\1wire\2", text[head_end:end])
    if count != len(ports):
        sys.exit(f"found {count} of {len(ports)} output declarations in {top}")

    with open(target, "w") as out:
        out.write(text[:start.end()] + ",".join(kept) + body + text[end:])


if __name__ == "__main__":
    main()
