#!/usr/bin/env python3
"""Samples the resident memory of a process and all its descendants until it ends, and writes the peak."""
import argparse
import os
import sys
import time


def children_map():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open("/proc/%s/stat" % entry) as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            parents[int(entry)] = int(fields[1])
        except (OSError, IndexError, ValueError):
            continue
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    return children


def resident_kib(pid):
    try:
        with open("/proc/%d/status" % pid) as handle:
            for line in handle:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def tree_kib(root):
    children = children_map()
    total = 0
    stack = [root]
    seen = set()
    while stack:
        pid = stack.pop()
        if pid in seen:
            continue
        seen.add(pid)
        total += resident_kib(pid)
        stack.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pid", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--interval", type=float, default=2.0)
    args = parser.parse_args()
    if not os.path.exists("/proc/%d" % args.pid):
        print("peak_memory: no process %d to follow" % args.pid, file=sys.stderr)
        return 2

    start = time.time()
    peak = 0
    peak_at = 0.0
    samples = []
    while os.path.exists("/proc/%d" % args.pid):
        total = tree_kib(args.pid)
        if total > peak:
            peak, peak_at = total, time.time() - start
        if not samples or time.time() - start - samples[-1][0] >= 30.0:
            samples.append((time.time() - start, total))
        time.sleep(args.interval)
    with open(args.out + ".trace", "w") as handle:
        for at, total in samples:
            handle.write("%.1f %.2f\n" % (at / 60, total / 1048576.0))
    elapsed = time.time() - start
    with open(args.out, "w") as handle:
        handle.write("%s peak_resident_gib %.2f at_min %.1f elapsed_min %.1f\n"
                     % (args.label or args.pid, peak / 1048576.0, peak_at / 60, elapsed / 60))
    print("peak_memory: %s %.2f GiB at %.1f of %.1f min" % (args.label or args.pid, peak / 1048576.0,
                                                           peak_at / 60, elapsed / 60))
    return 0


if __name__ == "__main__":
    sys.exit(main())
