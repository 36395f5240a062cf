#!/usr/bin/env python3

import argparse

from layout import judge, read_def, verdict

# a width on the 0.054 um site grid always has a row multiple (0.270 um, five sites) within two sites of twice it
TOLERANCE_UM = 0.108


def measure(def_file):
    design = read_def(def_file)
    units = design["units"]
    left, bottom, right, top = design["die"]
    width = (right - left) / units
    height = (top - bottom) / units
    error = top - bottom - 2 * (right - left)
    ok = abs(error) <= round(TOLERANCE_UM * units)
    return [f"{verdict(ok)} slice_aspect {width:.3f} x {height:.3f} um, height less twice the width {error / units:+.3f} um "
            f"(within {TOLERANCE_UM:g} um)"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    judge("slice_aspect", lambda: measure(args.def_file))


if __name__ == "__main__":
    main()
