#!/usr/bin/env python3
"""List the hand-off's files with their SHA-256, the make target of each and the commit of the tree."""

import argparse
import csv
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def git(*words):
    return subprocess.run(["git", "-C", ROOT, *words], check=True, capture_output=True, text=True).stdout


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("files", nargs="+", help="hand-off files, each named as its make target")
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        tree = "uncommitted changes" if git("status", "--porcelain").strip() else "clean"
        rows = [(os.path.basename(path), digest(path), path, commit, tree) for path in args.files]
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1

    with open(args.out + ".next", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["file", "sha256", "target", "commit", "tree"])
        writer.writerows(rows)
    os.replace(args.out + ".next", args.out)
    print(f"{args.out}: {len(rows)} files at {commit[:12]}, {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
