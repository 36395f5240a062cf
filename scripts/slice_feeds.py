#!/usr/bin/env python3

import argparse
import sys

NETS = ("VDD", "VSS")
STRAP_LAYER = "M5"
TOP_LAYER = "M6"
TOLERANCE = 0.002


def fail(message):
    print(f"slice_feeds: {message}", file=sys.stderr)
    sys.exit(1)


# slice outline and its M5 supply straps
def read_slice_lef(path, macro):
    size = None
    straps = {net: [] for net in NETS}
    inside = False
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin in straps and layer == STRAP_LAYER:
            x0, y0, x1, y1 = map(float, words[1:5])
            if y1 - y0 < x1 - x0:
                fail(f"{path}: {pin} has a horizontal {STRAP_LAYER} shape at {x0} {y0}")
            straps[pin].append((x0, y0, x1, y1))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
    if size is None:
        fail(f"{path} has no macro {macro}")
    for net in NETS:
        if not straps[net]:
            fail(f"{path}: {macro} has no {STRAP_LAYER} shape on {net}")
    return size, straps


# instances of the slice, horizontal M6 wires and M5 to M6 vias of each supply net
def read_top_def(path, macro):
    units = None
    vias = {}
    slices = {}
    wires = {net: [] for net in NETS}
    cuts = {net: [] for net in NETS}
    section = None
    net = None
    via = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if section == "SPECIALNETS":
                break
            section = None
            continue

        if section == "VIAS":
            if words[0] == "-":
                via = words[1]
                vias[via] = set()
            if "LAYERS" in words:
                at = words.index("LAYERS")
                vias[via] = set(words[at + 1:at + 4])
            vias[via].update(words[i + 1] for i, word in enumerate(words) if word == "RECT")

        elif section == "COMPONENTS":
            statement += words
            if statement[-1] != ";":
                continue
            if statement[2] == macro:
                if "FIXED" in statement:
                    at = statement.index("FIXED")
                elif "PLACED" in statement:
                    at = statement.index("PLACED")
                else:
                    fail(f"{path}: {statement[1]} is not placed")
                slices[statement[1]] = (float(statement[at + 2]) / units, float(statement[at + 3]) / units,
                                        statement[at + 5])
            statement = []

        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1] if words[1] in NETS else None
            if net is None or words[0] not in ("+", "NEW"):
                continue
            if words[0] == "+" and words[1] not in ("ROUTED", "FIXED", "COVER"):
                continue
            layer = words[2] if words[0] == "+" else words[1]
            points = []
            rest = words[words.index("(") if "(" in words else len(words):]
            i = 0
            while i < len(rest):
                if rest[i] == "(":
                    points.append((rest[i + 1], rest[i + 2]))
                    i += 4
                else:
                    break
            tail = rest[i:]
            if len(points) == 2 and layer == TOP_LAYER:
                width = float(words[words.index(layer) + 1]) / units
                (x0, y0), (x1, y1) = points
                if y0 != y1 or "*" in (x1, y1):
                    continue
                wires[net].append((min(float(x0), float(x1)) / units, max(float(x0), float(x1)) / units,
                                   float(y0) / units, width))
            elif len(points) == 1 and tail and tail[0] not in (";",):
                name = tail[0]
                if name not in vias:
                    fail(f"{path}: via {name} of {net} is not defined")
                if {STRAP_LAYER, TOP_LAYER} <= vias[name]:
                    cuts[net].append((float(points[0][0]) / units, float(points[0][1]) / units))
    if units is None:
        fail(f"{path} has no UNITS line")
    if not slices:
        fail(f"{path} places no {macro}")
    for net in NETS:
        if not wires[net]:
            fail(f"{path} has no horizontal {TOP_LAYER} wire on {net}")
    return slices, wires, cuts


def to_top(origin, size, orient, x, y):
    ox, oy, _ = origin
    if orient == "N":
        return ox + x, oy + y
    if orient == "FN":
        return ox + size[0] - x, oy + y
    fail(f"slice orientation {orient} is not handled")


def crossings(origin, size, straps, wires, cuts):
    points = {}
    missing = {}
    for net in NETS:
        points[net] = []
        missing[net] = []
        for x0, y0, x1, y1 in straps[net]:
            local_x = round((x0 + x1) / 2, 4)
            for left, right, y, width in wires[net]:
                local_y = round(y - origin[1], 4)
                if local_y - width / 2 < y0 or local_y + width / 2 > y1:
                    continue
                top_x, top_y = to_top(origin, size, origin[2], local_x, local_y)
                if top_x < left or top_x > right:
                    continue
                if any(abs(top_x - cx) <= TOLERANCE and abs(top_y - cy) <= TOLERANCE for cx, cy in cuts[net]):
                    points[net].append((local_x, local_y))
                else:
                    missing[net].append((local_x, local_y))
        points[net].sort()
    return points, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="top_def", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="nx_slice")
    parser.add_argument("--instance", default=None, help="slice whose crossings are written (default: first R0 slice)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    size, straps = read_slice_lef(args.lef, args.macro)
    slices, wires, cuts = read_top_def(args.top_def, args.macro)

    found = {}
    for name in sorted(slices):
        points, missing = crossings(slices[name], size, straps, wires, cuts)
        found[name] = points
        counts = ", ".join(f"{net} {len(points[net])}" for net in NETS)
        print(f"{name} {slices[name][2]}: crossings with a via: {counts}")
        for net in NETS:
            for x, y in missing[net]:
                print(f"{name}: {net} crossing without a via at ({x:.3f}, {y:.3f}) in the slice")

    chosen = args.instance or next((name for name in sorted(slices) if slices[name][2] == "N"), None)
    if chosen not in found:
        fail(f"no slice {chosen} in R0")
    for net in NETS:
        if not found[chosen][net]:
            fail(f"{chosen} has no {net} crossing")
    for name in sorted(found):
        same = all(found[name][net] == found[chosen][net] for net in NETS)
        print(f"{name}: crossings {'equal to' if same else 'differ from'} {chosen}")

    with open(args.out, "w") as out:
        out.write(f"# written by scripts/slice_feeds.py from {args.top_def} ({chosen}) and {args.lef}\n")
        out.write("[power]\n")
        for net in NETS:
            out.write(f"sources.{net} = [\n")
            for x, y in found[chosen][net]:
                out.write(f"  [\"{STRAP_LAYER}\", {x:.4f}, {y:.4f}],\n")
            out.write("]\n")
    print(f"{args.out}: " + ", ".join(f"{len(found[chosen][net])} {net}" for net in NETS) + f" points of {chosen}")


if __name__ == "__main__":
    main()
