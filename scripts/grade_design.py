#!/usr/bin/env python3

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="design file of a speed grade: a level's own, with the grade's clock and constraints")
    parser.add_argument("--design", required=True, help="the level's design file at 15.0 GBd")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="the grade's constraints, main mode first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
    except (OSError, ValueError) as error:
        sys.exit(f"cannot read {args.design}: {error}")

    # sign-off runs the benches and the power workload at the first clock's period
    clocks = design.get("clocks") or []
    if [clock.get("port") for clock in clocks] != ["core_clk"]:
        sys.exit(f"{args.design}: expected core_clk alone, found {clocks}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    design["flow"]["sdc"] = args.sdc

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
