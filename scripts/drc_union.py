#!/usr/bin/env python3
"""Windows that several DRC draws of one level covered, and the markers they found.

usage: drc_union.py RUN_DIR [RUN_DIR ...]

Each RUN_DIR is the output folder of one sign-off run of the same layout (a
whole run or one with --only drc and another --seed), holding report.json and
drc/window*.gds. A window is known by its layout: the extent of every layer in
it, so one window drawn by two seeds counts once. (The content of a window in
a channel does not tell its place on the die, so windows are not mapped to the
die's grid.) The number of windows on the die is read from the drc check's
note. The script fails on a folder without report.json, a drc check or that
note, on a folder without window layouts, on two windows of one run with the
same extents, on runs that give different window counts for the die, and on a
run whose drc check did not pass.
"""
import glob
import json
import os
import re
import sys

import klayout.db as db


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"drc_union: {path} has not one top cell")
    top = layout.top_cell()
    key = []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if not box.empty():
            info = layout.get_info(index)
            key.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    if not key:
        raise SystemExit(f"drc_union: {path} is empty")
    return tuple(sorted(key))


def windows_of(run_dir):
    paths = sorted(glob.glob(os.path.join(run_dir, "drc", "window*.gds")))
    if not paths:
        raise SystemExit(f"drc_union: no window layouts in {run_dir}/drc")
    keys = {window_key(path) for path in paths}
    if len(keys) != len(paths):
        raise SystemExit(f"drc_union: {run_dir}: {len(paths)} windows give only {len(keys)} distinct layouts")
    return keys


def drc_check(run_dir):
    path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(path):
        raise SystemExit(f"drc_union: no report.json in {run_dir}")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("drc")
    if not isinstance(check, dict) or "status" not in check:
        raise SystemExit(f"drc_union: {path} has no drc check")
    counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in check.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise SystemExit(f"drc_union: {path} does not say how many windows the deck ran on")
    return check, int(counts[0].group(1)), int(counts[0].group(2))


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    union = set()
    total = None
    failed = False
    for run_dir in sys.argv[1:]:
        check, ran, die = drc_check(run_dir)
        if total is not None and die != total:
            raise SystemExit(f"drc_union: {run_dir} gives {die} windows on the die, another run {total}")
        total = die
        keys = windows_of(run_dir)
        if len(keys) != ran:
            raise SystemExit(f"drc_union: {run_dir} ran on {ran} windows but holds {len(keys)}")
        new = len(keys - union)
        union |= keys
        stock = "; ".join(note for note in check.get("notes", []) if "marker" in note)
        judged = check.get("figures", {}).get("drc_violations", {}).get("value")
        print(f"{run_dir}: {ran} windows, {new} not drawn before, drc {check['status']}, "
              f"judged markers {judged}, union {len(union)} of {total}" + (f" ({stock})" if stock else ""))
        if check["status"] != "pass" or judged != 0:
            failed = True
    print(f"union: {len(union)} of {total} windows")
    if failed:
        raise SystemExit("drc_union: a draw's drc check did not pass")


if __name__ == "__main__":
    main()
