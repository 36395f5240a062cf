#!/usr/bin/env python3

import argparse

from layout import Unreadable, judge, master_of, read_def, read_lef, verdict

LIMIT_PCT = 32.0


def measure(def_file, lef_files):
    masters, _ = read_lef(lef_files)
    design = read_def(def_file)

    # logic cells only, without taps, fill, decap, macros or slices
    cells = slvt = 0
    for entry in design["components"] or []:
        kind = master_of(masters, entry["master"])["class"]
        if kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP", "BLOCK")):
            continue
        if not kind.startswith("CORE"):
            raise Unreadable(f"{entry['master']} is of class {kind}")
        cells += 1
        slvt += entry["master"].endswith("_SL")
    if not cells:
        raise Unreadable(f"{def_file} has no logic cells")
    share = 100 * slvt / cells
    return [f"{verdict(share <= LIMIT_PCT)} slvt_share {design['name']} {share:.2f}% (at most {LIMIT_PCT:g}%), {slvt} of {cells} cells"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    judge("slvt_share", lambda: measure(args.def_file, args.lef))


if __name__ == "__main__":
    main()
