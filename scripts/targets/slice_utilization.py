#!/usr/bin/env python3

import argparse

from layout import Unreadable, core_box, judge, master_of, read_def, read_lef, verdict

LIMIT_PCT = 46.0


def measure(def_file, lef_files):
    masters, sites = read_lef(lef_files)
    design = read_def(def_file)
    if not design["components"]:
        raise Unreadable(f"{def_file} has no components")
    units = design["units"]

    # fill and decap cells (class CORE SPACER in the kit) are left out, taps and tie cells count
    cells = macros = 0.0
    for entry in design["components"]:
        master = master_of(masters, entry["master"])
        width, height = master["size"]
        if master["class"].startswith("CORE SPACER"):
            continue
        if master["class"].startswith("BLOCK"):
            macros += width * height
        elif master["class"].startswith(("CORE", "ENDCAP")):
            cells += width * height
        else:
            raise Unreadable(f"{entry['master']} is of class {master['class']}")

    left, bottom, right, top = core_box(design, sites)
    core = (right - left) * (top - bottom) / units ** 2
    share = 100 * (cells + macros) / core
    return [f"{verdict(share <= LIMIT_PCT)} slice_utilization {share:.2f}% (at most {LIMIT_PCT:g}%), "
            f"cells {cells:.1f} um2 and macros {macros:.1f} um2 in a core of {core:.1f} um2"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    judge("slice_utilization", lambda: measure(args.def_file, args.lef))


if __name__ == "__main__":
    main()
