#!/usr/bin/env python3
"""Hold the port slack of the standalone hand-off constraints to that of the sign-off run."""

import argparse
import math
import re
import sys

from check_floorplan import Report

TOLERANCE_PS = 1.0
HELPER = re.compile(r"(^|[;\[{])\s*source\b|/opt/signoff|\b(at_mean_arrival|mean_clock_arrival)\b", re.M)


class CheckError(Exception):
    pass


def read_table(path, side, fields, column, scale, strict):
    # the ports and the worst slack of each end; sign-off's facts hold other kinds of rows, which are passed by
    ports = {}
    ends = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "port" and len(words) >= 3:
                ports[words[1]] = words[2]
            elif words[0] == "slack" and len(words) == fields:
                if words[1] == side:
                    ends.append((float(words[column]) * scale, words[-2], words[-1]))
            elif strict or words[0] in ("port", "slack"):
                raise CheckError(f"{path}:{number}: unread line: {line.strip()[:80]}")
    return ports, ends


def port_slacks(ports, ends):
    # an output's own end, and an input's worst among the ends whose worst path it starts
    slacks = {}
    for slack, endpoint, startpoint in ends:
        for name in (endpoint, startpoint):
            if name in ports:
                slacks[name] = min(slacks.get(name, math.inf), slack)
    return slacks


def compare(side, signoff_path, session_path):
    signoff_ports, signoff_ends = read_table(signoff_path, side, 7, 4, 1000.0, strict=False)
    session_ports, session_ends = read_table(session_path, side, 5, 2, 1.0, strict=True)
    if not signoff_ends:
        raise CheckError(f"{signoff_path} holds no {side} slack")
    if not session_ends:
        raise CheckError(f"{session_path} holds no {side} slack")
    if signoff_ports.keys() != session_ports.keys():
        raise CheckError(f"the ports differ: {sorted(signoff_ports.keys() ^ session_ports.keys())[:10]}")

    reference = port_slacks(signoff_ports, signoff_ends)
    fresh = port_slacks(session_ports, session_ends)
    problems = []
    for name in sorted(reference.keys() - fresh.keys()):
        problems.append(f"{name} has slack {reference[name]:.2f} ps in sign-off and none with the hand-off constraints")
    for name in sorted(fresh.keys() - reference.keys()):
        problems.append(f"{name} has slack {fresh[name]:.2f} ps with the hand-off constraints and none in sign-off")
    differences = {name: fresh[name] - reference[name] for name in reference.keys() & fresh.keys()}
    for name, difference in sorted(differences.items()):
        if abs(difference) > TOLERANCE_PS:
            problems.append(f"{name} {fresh[name]:.2f} ps against {reference[name]:.2f} ps in sign-off, "
                            f"{difference:+.2f} ps")
    if not differences:
        problems.append("no port has a slack")

    counts = {direction: sum(1 for name in differences if session_ports[name] == direction)
              for direction in ("input", "output")}
    worst = max(differences, key=lambda name: abs(differences[name]), default=None)
    figure = f"{counts['input']} inputs, {counts['output']} outputs"
    if worst is not None:
        figure += f", worst difference {differences[worst]:+.3f} ps at {worst}"
    return problems, figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", action="append", default=[], help="standalone constraints, which must not read the helper")
    parser.add_argument("--compare", nargs=4, action="append", default=[], metavar=("LABEL", "SIDE", "SIGNOFF", "SESSION"),
                        help="max or min slack of sign-off's facts table against the session's")
    args = parser.parse_args()

    report = Report()

    for path in args.sdc:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            report.item(f"{path} stands alone", [str(error)])
            continue
        lines = [f"line {text.count(chr(10), 0, m.start()) + 1}: {m.group(0).strip()}" for m in HELPER.finditer(text)]
        if not re.search(r"^set_(input|output)_delay ", text, re.M):
            lines.append("no port delay")
        report.item(f"{path} stands alone", lines)

    for label, side, signoff_path, session_path in args.compare:
        if side not in ("max", "min"):
            report.item(label, [f"side {side} is neither max nor min"])
            continue
        try:
            problems, figure = compare(side, signoff_path, session_path)
        except (CheckError, OSError, ValueError) as error:
            problems, figure = [f"{type(error).__name__}: {error}"], ""
        report.item(label, problems, figure)

    if not args.sdc or not args.compare:
        report.item("arguments", ["nothing to check"])
    print(f"handoff_slack_check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
