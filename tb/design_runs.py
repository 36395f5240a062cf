#!/usr/bin/env python3
import glob
import json
import sys


def expand(patterns):
    names = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"design_runs: {pattern} matches no file")
        names += [name for name in found if name not in names]
    return names


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("files", "runs"):
        sys.exit("usage: design_runs.py DESIGN.json files|runs")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    bench = design["bench"]
    if sys.argv[2] == "runs":
        print("\n".join(bench["plusargs"]))
    else:
        print("\n".join(expand(design["files"]) + expand(bench["files"])))


main()
