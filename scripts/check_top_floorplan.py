#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib

CHANNEL_MAX = 12.0
STRIP_RANGE = (2.7, 3.6)
SLICE_HALO = (1.0, 0.27)
FREE_AREA_DENSITY_MAX = 0.60
ALIGN_TOLERANCE = 0.001
LOW_LAYER = "M1"


def parse_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "LAYER":
                layer = words[1]
            elif name and pin and words[0] == "RECT" and pin not in macros[name]["pins"]:
                x0, y0, x1, y1 = map(float, words[1:5])
                macros[name]["pins"][pin] = (layer, x0, y0, x1, y1)
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def parse_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components[name] = (master, None, None, None)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not head:
            continue
        found = re.search(r"LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \).*?(?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry, re.S)
        if not found:
            pins[head.group(1)] = None
            continue
        layer, x0, y0, x1, y1, x, y, orient = found.groups()
        x0, y0, x1, y1, x, y = (float(v) / units for v in (x0, y0, x1, y1, x, y))
        if orient in ("S", "FS"):
            x0, x1, y0, y1 = -x1, -x0, -y1, -y0
        pins[head.group(1)] = (layer, x + (x0 + x1) / 2, y + (y0 + y1) / 2)
    special_layers = set(re.findall(r"(?:ROUTED|FIXED|SHIELD|NEW) (M\d+|Pad) ", text[text.find("SPECIALNETS"):]))
    return die, components, pins, special_layers


def slice_pin_xy(component, size, pin):
    master, x, y, orient = component
    layer, x0, y0, x1, y1 = pin
    width, height = size
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    if orient == "N":
        return layer, x + cx, y + cy
    if orient == "FN":
        return layer, x + width - cx, y + cy
    raise ValueError(orient)


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--limits", default="signoff/nx_exchange.limits.toml")
    parser.add_argument("--place-script", default="flow/top/place.tcl")
    args = parser.parse_args()

    faults = []
    macros = parse_lef([args.slice_lef] + args.cell_lef)
    die, components, pins, special_layers = parse_def(args.def_file)
    top_layer = tomllib.load(open(args.limits, "rb"))["routing"]["top_layer"]

    # slices
    slice_size = macros["nx_slice"]["size"]
    slice_pins = macros["nx_slice"]["pins"]
    slices = {}
    for name, component in components.items():
        if component[0] == "nx_slice":
            index = int(re.search(r"(\d+)", name).group(1))
            slices[index] = (name, component)
    if sorted(slices) != list(range(8)):
        faults.append(f"expected slices 0 to 7, found {sorted(slices)}")
        report(faults)
    for index, (name, (master, x, y, orient)) in sorted(slices.items()):
        wanted = "N" if index < 4 else "FN"
        if orient != wanted:
            faults.append(f"{name} is placed {orient}, not {wanted}")
    left = [slices[i][1][1] for i in range(8)]
    bottom = {slices[i][1][2] for i in range(8)}
    width, height = slice_size
    for i in list(range(3)) + list(range(4, 7)):
        channel = left[i + 1] - (left[i] + width)
        if channel > CHANNEL_MAX + ALIGN_TOLERANCE or channel < 0:
            faults.append(f"channel between slices {i} and {i + 1} is {channel:.3f} um")
    spine_left = left[3] + width
    spine_right = left[4]
    if spine_right <= spine_left:
        faults.append("slices 3 and 4 leave no spine")
    if len(bottom) != 1:
        faults.append(f"slices stand at different heights {sorted(bottom)}")
    south = min(bottom)
    north = die[3] - (south + height)
    for edge, strip in (("south", south), ("north", north)):
        if not STRIP_RANGE[0] <= strip <= STRIP_RANGE[1]:
            faults.append(f"{edge} strip is {strip:.3f} um")

    # cluster and trace pins
    for port, place in sorted(pins.items()):
        found = re.fullmatch(r"(clu_valid|clu_data|clu_credit|trace_in|trace_out)\[(\d+)\]", port)
        if not found:
            continue
        bus, bit = found.group(1), int(found.group(2))
        per_slice = {"clu_valid": 16, "clu_data": 704, "clu_credit": 8, "trace_in": 64, "trace_out": 64}[bus]
        index, local = divmod(bit, per_slice)
        pin = slice_pins.get(f"{bus}[{local}]")
        if place is None or pin is None:
            faults.append(f"{port} has no placed pin or no slice pin {bus}[{local}]")
            continue
        layer, x, y = slice_pin_xy(slices[index][1], slice_size, pin)
        edge_y = die[3] if y > south + height / 2 else die[1]
        if place[0] != layer or abs(place[1] - x) > ALIGN_TOLERANCE or abs(place[2] - edge_y) > 0.5:
            faults.append(f"{port} at {place[0]} ({place[1]:.3f}, {place[2]:.3f}), slice pin at {layer} ({x:.3f}, {edge_y:.3f})")

    # spine pins
    for port, place in sorted(pins.items()):
        if re.match(r"(clu_|trace_|VDD|VSS)", port):
            continue
        if place is None:
            faults.append(f"{port} is not placed")
            continue
        producer = re.fullmatch(r"prod_(valid|ready|data)\[(\d+)\]", port)
        if producer:
            number = int(producer.group(2)) // (64 if producer.group(1) == "data" else 1)
            edge = "north" if number < 4 else "south"
        elif re.match(r"(s_axil_|clk$|aclk$|rst_n$|aresetn$)", port):
            edge = "north"
        elif re.match(r"step_", port):
            edge = "south"
        else:
            edge = None
        on_north = abs(place[2] - die[3]) < 0.5
        on_south = abs(place[2] - die[1]) < 0.5
        if not spine_left <= place[1] <= spine_right or not (on_north or on_south):
            faults.append(f"{port} at ({place[1]:.3f}, {place[2]:.3f}) is off the spine")
        elif edge == "north" and not on_north or edge == "south" and not on_south:
            faults.append(f"{port} is not on the {edge} edge")

    # keep-outs and density
    halo_x, halo_y = SLICE_HALO
    cell_area = 0.0
    for name, (master, x, y, orient) in components.items():
        if master == "nx_slice":
            continue
        if x is None:
            faults.append(f"{name} is not placed")
            continue
        size = macros.get(master, {}).get("size")
        if size is None:
            faults.append(f"{name} has no LEF size for {master}")
            continue
        cell_area += size[0] * size[1]
        for index, (slice_name, (_, sx, sy, _)) in slices.items():
            if x < sx + width + halo_x and x + size[0] > sx - halo_x and y < sy + height + halo_y and y + size[1] > sy - halo_y:
                faults.append(f"{name} lies inside the keep-out of {slice_name}")
    free_area = (die[2] - die[0]) * (die[3] - die[1]) - 8 * width * height
    density = cell_area / free_area
    if density > FREE_AREA_DENSITY_MAX:
        faults.append(f"cells fill {density:.1%} of the free area")

    # layers
    flow_layers = re.search(r"set_routing_layers -signal (M\d+)-(M\d+)", open(args.place_script).read())
    if not flow_layers or flow_layers.group(2) != top_layer:
        faults.append(f"{args.place_script} does not route signals up to {top_layer}")
    for port, place in pins.items():
        if place and not layer_number(LOW_LAYER) <= layer_number(place[0]) <= layer_number(top_layer):
            faults.append(f"{port} is on {place[0]}")
    for layer in special_layers:
        if layer_number(layer) > layer_number(top_layer):
            faults.append(f"supply wires on {layer}")

    print(f"outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, spine {spine_right - spine_left:.3f} um, "
          f"strips {south:.3f} and {north:.3f} um, free area {density:.1%} filled")
    report(faults)


def report(faults):
    for fault in faults[:40]:
        print("FAIL", fault)
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    if faults:
        sys.exit(1)
    print("PASS top floorplan")
    sys.exit(0)


if __name__ == "__main__":
    main()
