#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
FED_NOTE = re.compile(r"\b(VDD|VSS) at the [0-9]+ points of power\.sources")
TOP_LINE = re.compile(r"^(VDD|VSS) drop_mv ([0-9.]+) pct ([0-9.]+) at ([0-9.]+) ([0-9.]+) (\S+)$")


class Unreadable(Exception):
    pass


def limit_pct(path):
    try:
        limits = tomllib.load(open(path, "rb"))
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{path} has no limits.ir_drop_pct")
    return float(value)


# the slice's sign-off run, made with the top's feed points as its sources
def slice_drop(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if report.get("top") != "nx_slice":
        raise Unreadable(f"{path} is a run of {report.get('top')}, not nx_slice")
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{path} has no ir result")
    fed = {found.group(1) for note in check.get("notes", []) for found in FED_NOTE.finditer(note)}
    if fed != set(NETS):
        raise Unreadable(f"{path} is not fed at the feed points on {', '.join(sorted(set(NETS) - fed))}")
    figures = report.get("figures", {})
    drop_mv = figures.get("ir_drop_mv")
    if not isinstance(drop_mv, (int, float)):
        raise Unreadable(f"{path} has no figure ir_drop_mv")
    return float(drop_mv)


# the top's own analysis, one line a net
def top_drops(path):
    drops = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    for line in lines:
        found = TOP_LINE.match(line)
        if not found:
            raise Unreadable(f"{path}: unparsed line: {line}")
        drops[found.group(1)] = (float(found.group(2)), f"({found.group(4)}, {found.group(5)}) {found.group(6)}")
    for net in NETS:
        if net not in drops:
            raise Unreadable(f"{path} has no drop of {net}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-result", required=True)
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--supply", type=float, required=True)
    args = parser.parse_args()

    failed = False
    try:
        limit = limit_pct(args.slice_limits)
        drop = slice_drop(args.slice_report)
        pct = 100 * drop / (1000 * args.supply)
        passed = pct <= limit
        print(f"{'PASS' if passed else 'FAIL'} slice IR drop at the top's feed points {drop:.3f} mV, "
              f"{pct:.3f}% of {args.supply} V (at most {limit}%)")
        failed |= not passed
    except Unreadable as error:
        print(f"FAIL slice IR drop at the top's feed points cannot be judged: {error}")
        failed = True

    try:
        limit = limit_pct(args.top_limits)
        drops = top_drops(args.top_result)
        worst = max(NETS, key=lambda net: drops[net][0])
        pct = 100 * drops[worst][0] / (1000 * args.supply)
        passed = pct <= limit
        each = ", ".join(f"{net} {drops[net][0]:.3f} mV" for net in NETS)
        print(f"{'PASS' if passed else 'FAIL'} top IR drop with slice current at its feed points {each}, "
              f"{pct:.3f}% of {args.supply} V on {worst} at {drops[worst][1]} (at most {limit}%)")
        failed |= not passed
    except Unreadable as error:
        print(f"FAIL top IR drop with slice current at its feed points cannot be judged: {error}")
        failed = True

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
