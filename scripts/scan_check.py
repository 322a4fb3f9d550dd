#!/usr/bin/env python3
"""Compare the scan shift simulation of a level with the chains that the flow stitched."""

import argparse
import re
import sys

MAX_LENGTH = 1000


class CheckError(Exception):
    pass


def flow_lengths(spec):
    """Chain lengths from a layout log given as LOG:COUNT, repeated COUNT times."""
    path, _, count = spec.rpartition(":")
    if not path or not count.isdigit():
        raise CheckError(f"{spec}: expected LOG:COUNT")
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    chains = re.findall(r"^scan chains: ([0-9 ]+) flops$", text, re.M)
    flops = re.findall(r"^scan_flops (\d+)$", text, re.M)
    if len(chains) != 1:
        raise CheckError(f"{path}: {len(chains)} lines of stitched chains, expected 1")
    if not flops:
        raise CheckError(f"{path}: no scan flop count")
    lengths = [int(word) for word in chains[0].split()]
    if sum(lengths) != int(flops[-1]):
        raise CheckError(f"{path}: chains hold {sum(lengths)} flops, the level has {flops[-1]}")
    return lengths * int(count)


def read_shift(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    scan_lines = [line for line in lines if line.startswith("SCAN")]
    if not scan_lines:
        raise CheckError(f"{path}: no shift output")
    header = re.fullmatch(r"SCAN CHAINS (\d+) CYCLES (\d+)", scan_lines[0])
    if not header:
        raise CheckError(f"{path}: unreadable first line: {scan_lines[0]}")
    chains, cycles = int(header.group(1)), int(header.group(2))
    if scan_lines[-1] != "SCAN END":
        raise CheckError(f"{path}: the simulation did not reach its end")

    inputs = []
    outputs = []
    row = re.compile(rf"SCAN (\d+) ([01]{{{chains}}}) ([01xz]{{{chains}}})")
    for line in scan_lines[1:-1]:
        match = row.fullmatch(line)
        if not match or int(match.group(1)) != len(inputs):
            raise CheckError(f"{path}: unparsed line: {line}")
        # bit c of a vector is character chains-1-c
        inputs.append(match.group(2)[::-1])
        outputs.append(match.group(3)[::-1])
    if len(inputs) != cycles:
        raise CheckError(f"{path}: {len(inputs)} cycles, expected {cycles}")
    return chains, inputs, outputs


def delivered(inputs, outputs, chain, length):
    """True when every output bit from cycle length-1 on is the input of length-1 cycles
    before, inverted once for each flop on the way."""
    invert = length % 2
    for cycle in range(length - 1, len(inputs)):
        want = int(inputs[cycle - length + 1][chain]) ^ invert
        if outputs[cycle][chain] != str(want):
            return False
    return True


def observed_length(inputs, outputs, chain):
    for length in range(1, MAX_LENGTH + 1):
        for invert in (0, 1):
            if all(outputs[cycle][chain] == str(int(inputs[cycle - length + 1][chain]) ^ invert)
                   for cycle in range(length - 1, len(inputs))):
                return length, invert
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("simulation", help="output of the shift simulation")
    parser.add_argument("--lengths", action="append", required=True,
                        help="LOG:COUNT, a layout log whose stitched chains come COUNT times, in chain order")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    try:
        expected = [length for spec in args.lengths for length in flow_lengths(spec)]
        chains, inputs, outputs = read_shift(args.simulation)
        if chains != len(expected):
            raise CheckError(f"the simulation shifts {chains} chains, the flow stitched {len(expected)}")
        longest = max(expected)
        if longest > MAX_LENGTH:
            raise CheckError(f"a chain of {longest} flops is longer than {MAX_LENGTH}")
        if len(inputs) < 2 * longest:
            raise CheckError(f"{len(inputs)} shift cycles are too few for a chain of {longest}")
    except CheckError as error:
        print(f"scan check: {error}")
        print(f"FAIL scan {args.level}: cannot run")
        return 2

    broken = 0
    for chain, length in enumerate(expected):
        if delivered(inputs, outputs, chain, length):
            continue
        broken += 1
        seen, invert = observed_length(inputs, outputs, chain)
        if seen is None:
            print(f"chain {chain}: the pattern does not come out intact (flow reports {length} flops)")
        else:
            print(f"chain {chain}: {seen} stages{' with an extra inversion' if invert != seen % 2 else ''}, flow reports {length} flops")

    print(f"FIGURE scan_chains {len(expected)}")
    print(f"FIGURE scan_chain_flops {sum(expected)}")
    print(f"FIGURE scan_longest_chain {longest}")
    print(f"FIGURE scan_broken_chains {broken}")
    if broken:
        print(f"FAIL scan {args.level}: {broken} of {len(expected)} chains differ")
        return 1
    print(f"PASS scan {args.level}: {len(expected)} chains shift their pattern and its complement intact")
    return 0


if __name__ == "__main__":
    sys.exit(main())
