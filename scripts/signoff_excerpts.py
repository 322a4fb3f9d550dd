#!/usr/bin/env python3
"""Print the verdict and one line a check of sign-off runs, with every item of the goals check."""

import argparse
import json
import sys


def excerpt(path):
    with open(path) as handle:
        report = json.load(handle)
    lines = [f"SIGNOFF {report['verdict']} {report['name']}" + ("  (--release)" if report.get("release") else "")]
    for name, check in report["checks"].items():
        items = check.get("items") or []
        if items:
            lines.append(f"{name:12s} {check['status']:5s} {items[0]['name']}: {items[0]['text']}")
        else:
            reason = check.get("reason") or check.get("text") or "; ".join(check.get("notes") or [])
            if not reason:
                raise ValueError(f"{path}: check {name} has neither items nor a reason")
            lines.append(f"{name:12s} {check['status']:5s} {reason}")
        if name == "goals":
            lines += [f"{'':12s} {item['status']:5s} {item['name']}: {item['text']}" for item in items[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each run")
    args = parser.parse_args()
    blocks = []
    try:
        for path in args.reports:
            blocks.append("::\n\n" + "\n".join("    " + line for line in excerpt(path)) + "\n")
    except (OSError, KeyError, ValueError) as error:
        print(f"signoff_excerpts: {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    print("\n".join(blocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
