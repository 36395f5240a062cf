#!/usr/bin/env python3

import argparse

from layout import Unreadable, judge, master_of, read_def, read_lef, verdict

LIMIT_UM = 12.0
SLICE = "nx_slice"
SLICES = 8


def measure(def_file, slice_lef):
    masters, _ = read_lef([slice_lef])
    width = master_of(masters, SLICE)["size"][0]
    design = read_def(def_file)
    units = design["units"]

    slices = [entry for entry in design["components"] or [] if entry["master"] == SLICE]
    if len(slices) != SLICES:
        raise Unreadable(f"{def_file} places {len(slices)} slices, not {SLICES}")
    if any(entry["place"] is None for entry in slices):
        raise Unreadable(f"{def_file} leaves a slice unplaced")
    if any(entry["orient"] not in ("N", "S", "FN", "FS") for entry in slices):
        raise Unreadable(f"{def_file} turns a slice on its side")
    if len({entry["place"][1] for entry in slices}) != 1:
        raise Unreadable(f"{def_file} does not place the slices in one row")
    slices.sort(key=lambda entry: entry["place"][0])
    span = round(width * units)

    # the gap between the two middle slices is the spine, not a channel
    lines = []
    half = SLICES // 2
    for index in list(range(half - 1)) + list(range(half, SLICES - 1)):
        west, east = slices[index], slices[index + 1]
        channel = (east["place"][0] - west["place"][0] - span) / units
        ok = 0 <= channel <= LIMIT_UM
        lines.append(f"{verdict(ok)} slice_channel {west['name']} to {east['name']} {channel:.3f} um (at most {LIMIT_UM:g} um)")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    args = parser.parse_args()
    judge("slice_channel", lambda: measure(args.def_file, args.slice_lef))


if __name__ == "__main__":
    main()
