#!/usr/bin/env python3

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="design file of the patched copy, with paths from the project's root")
    parser.add_argument("--tree", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--own-spec", action="store_true", help="the patched copy holds its own specification")
    parser.add_argument("--level", default="gibli_cpr", choices=["gibli_cpr", "cpr_tile"])
    args = parser.parse_args()

    try:
        design = json.load(open(f"{args.tree}/designs/{args.level}.json"))
    except (OSError, ValueError) as error:
        sys.exit(f"cannot read the patched design file: {error}")

    def moved(path):
        return f"{args.tree}/{path}"

    # the RTL, bench and model are the patched copy's; the specification is the project's own unless
    # the patch changes it
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    if bench["data"] != [moved("tests/cases")]:
        sys.exit(f"expected the cases alone as bench data, found {bench['data']}")
    bench["plusargs"] = [f"+case_dir={moved('tests/cases')} {run}" for run in bench["plusargs"]]
    design["model"] = moved(design["model"])
    if args.own_spec:
        design["spec"] = moved(design["spec"])

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
