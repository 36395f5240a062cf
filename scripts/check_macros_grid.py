#!/usr/bin/env python3

import argparse
import bisect
import collections
import fnmatch
import gc
import re
import shlex
import sys
import time

SHOWN = 10
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"FIXED", "COVER", "PLACED"}
SOURCES = {"NETLIST", "DIST", "USER", "TIMING"}
SHAPES = {"RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE", "BLOCKAGEWIRE",
          "FILLWIRE", "FILLWIREOPC", "DRCFILL"}
NET_VALUES = {"USE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "VOLTAGE"}
PATH_ENDS = {"NEW", "+", ";"}
SPECIAL_TOKENS = {"+", ";", "(", ")"}


class Unreadable(Exception):
    pass


class Bad(Exception):
    def __init__(self, index, text):
        super().__init__(text)
        self.index = index


def integer(text):
    return text.isdigit() or text[:1] == "-" and text[1:].isdigit()


# the usual one-line component, read without the general parser
def quick_component(words):
    size = len(words)
    if size < 10 or words[0] != "-" or words[-1] != ";" or words[1] in SPECIAL_TOKENS or words[2] in SPECIAL_TOKENS:
        return None
    index = 3
    if words[4] == "SOURCE" and words[3] == "+" and words[5] in SOURCES:
        index = 6
    if size < index + 8 or words[index] != "+" or words[index + 1] not in PLACEMENTS or words[index + 2] != "(" \
            or words[index + 5] != ")" or words[index + 6] not in ORIENTS \
            or not integer(words[index + 3]) or not integer(words[index + 4]):
        return None
    rest = size - index - 7
    if rest == 1 or rest == 4 and words[index + 7] == "+" and words[index + 8] == "REGION" \
            and words[index + 9] not in SPECIAL_TOKENS:
        return index
    return None


def split_line(line):
    if '"' in line:
        return shlex.split(line, posix=False)
    return line.split()


def number(tokens, index):
    try:
        return int(tokens[index])
    except (IndexError, ValueError):
        raise Bad(index, f"expected a number, found {tokens[index] if index < len(tokens) else 'the end'}")


def word(tokens, index):
    if index >= len(tokens) - 1 or tokens[index] in SPECIAL_TOKENS:
        raise Bad(index, "statement ends early")
    return tokens[index]


# statements of one section up to its END line, each with the line numbers where its tokens start; a line
# that the quick reader takes comes as its words and their layout instead
def statements(lines, path, section, quick=None):
    tokens = []
    marks = []
    for line_number, line in lines:
        words = split_line(line)
        if not words:
            continue
        if quick and not tokens:
            found = quick(words)
            if found is not None:
                yield (words, found), line_number
                continue
        if not tokens and words[0] == "END":
            if words != ["END", section]:
                raise Unreadable(f"{path} line {line_number}: {line.strip()}")
            return
        if not tokens and words[-1] == ";" and words.count(";") == 1:
            yield words, [(0, line_number)]
            continue
        for token in words:
            if not tokens:
                marks = [(0, line_number)]
            elif marks[-1][1] != line_number:
                marks.append((len(tokens), line_number))
            tokens.append(token)
            if token == ";":
                yield tokens, marks
                tokens = []
    raise Unreadable(f"{path} ends inside {section}")


def line_of(marks, index):
    return marks[bisect.bisect_right([start for start, _ in marks], index) - 1][1]


def parse_component(tokens):
    if len(tokens) < 4 or tokens[0] != "-":
        raise Bad(0, "not a component")
    name, master = tokens[1], tokens[2]
    place = ("UNPLACED", None, None, None)
    placed = False
    end = len(tokens) - 1
    index = 3
    while index < end:
        if tokens[index] != "+":
            raise Bad(index, f"unexpected {tokens[index]}")
        keyword = word(tokens, index + 1)
        index += 2
        if keyword in PLACEMENTS or keyword == "UNPLACED":
            if placed:
                raise Bad(index - 1, f"a second placement {keyword}")
            placed = True
        if keyword in PLACEMENTS:
            if tokens[index] != "(" or index + 4 >= end or tokens[index + 3] != ")" or tokens[index + 4] not in ORIENTS:
                raise Bad(index, f"unreadable {keyword} location")
            place = (keyword, number(tokens, index + 1), number(tokens, index + 2), tokens[index + 4])
            index += 5
        elif keyword == "UNPLACED":
            place = ("UNPLACED", None, None, None)
        elif keyword == "SOURCE":
            if word(tokens, index) not in SOURCES:
                raise Bad(index, f"unknown source {tokens[index]}")
            index += 1
        elif keyword in ("EEQMASTER", "REGION"):
            word(tokens, index)
            index += 1
        elif keyword in ("MASKSHIFT", "WEIGHT"):
            number(tokens, index)
            index += 1
        elif keyword == "HALO":
            index += tokens[index] == "SOFT"
            for offset in range(4):
                number(tokens, index + offset)
            index += 4
        elif keyword == "ROUTEHALO":
            number(tokens, index)
            word(tokens, index + 1)
            word(tokens, index + 2)
            index += 3
        elif keyword == "PROPERTY":
            start = index
            while index < end and tokens[index] != "+":
                index += 1
            if index == start or (index - start) % 2:
                raise Bad(start, "unreadable PROPERTY")
        else:
            raise Bad(index - 1, f"unknown component keyword {keyword}")
    return name, master, place


def point(tokens, index, last):
    if tokens[index] != "(":
        raise Bad(index, f"expected a point, found {tokens[index]}")
    if index + 3 < len(tokens) and tokens[index + 3] == ")":
        size, extension = 4, None
    elif index + 4 < len(tokens) and tokens[index + 4] == ")":
        size, extension = 5, number(tokens, index + 3)
    else:
        raise Bad(index, "unreadable point")
    values = []
    for axis in range(2):
        if tokens[index + 1 + axis] == "*":
            if last is None:
                raise Bad(index, "a first point can't repeat a coordinate")
            values.append(last[axis])
        else:
            values.append(number(tokens, index + 1 + axis))
    return (values[0], values[1], extension), index + size


# one wiring statement: each segment, via and lone point of its paths is an item
def parse_paths(tokens, index, status, items):
    while True:
        layer = word(tokens, index)
        width = number(tokens, index + 1)
        index += 2
        shape = style = None
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE"):
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
                if shape not in SHAPES:
                    raise Bad(index + 2, f"unknown shape {shape}")
            else:
                style = number(tokens, index + 2)
            index += 3
        head = (status, layer, width, shape, style)
        last = None
        mask = None
        found = 0
        while tokens[index] not in PATH_ENDS:
            if tokens[index] == "MASK":
                mask = number(tokens, index + 1)
                index += 2
            elif tokens[index] == "(":
                here, index = point(tokens, index, last)
                if last is not None:
                    items.append(("wire",) + head + (mask,) + tuple(sorted((last, here))))
                    found += 1
                last = here
                mask = None
            else:
                if last is None:
                    raise Bad(index, f"via {tokens[index]} before any point")
                via = tokens[index]
                index += 1
                pattern = None
                if tokens[index] == "DO":
                    if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                        raise Bad(index, "unreadable DO pattern")
                    pattern = tuple(number(tokens, index + offset) for offset in (1, 3, 5, 6))
                    index += 7
                items.append(("via",) + head + (mask, via, last[0], last[1], pattern))
                found += 1
                mask = None
        if last is None:
            raise Bad(index, f"a {layer} path without points")
        if not found:
            items.append(("point",) + head + (None, last))
        if tokens[index] != "NEW":
            return index
        index += 1


def parse_special_net(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Bad(0, "not a special net")
    name = tokens[1]
    items = []
    end = len(tokens) - 1
    index = 2
    while index < end and tokens[index] == "(":
        close = index + 3
        if close + 2 <= end and tokens[close:close + 2] == ["+", "SYNTHESIZED"]:
            close += 2
        if close >= end or tokens[close] != ")":
            raise Bad(index, "unreadable connection")
        index = close + 1
    shape = None
    while index < end:
        if tokens[index] != "+":
            raise Bad(index, f"unexpected {tokens[index]}")
        keyword = word(tokens, index + 1)
        index += 2
        if keyword in ("COVER", "FIXED", "ROUTED"):
            index = parse_paths(tokens, index, keyword, items)
        elif keyword == "SHIELD":
            index = parse_paths(tokens, index + 1, f"SHIELD {word(tokens, index)}", items)
        elif keyword == "SHAPE":
            shape = word(tokens, index)
            if shape not in SHAPES:
                raise Bad(index, f"unknown shape {shape}")
            index += 1
            continue
        elif keyword in ("RECT", "POLYGON"):
            layer = word(tokens, index)
            index += 1
            mask = None
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                mask = number(tokens, index + 2)
                index += 3
            corners = []
            while tokens[index] == "(":
                corner, index = point(tokens, index, corners[-1] if corners else None)
                corners.append(corner[:2])
            if keyword == "RECT":
                if len(corners) != 2:
                    raise Bad(index, "a RECT needs two points")
                (x0, y0), (x1, y1) = corners
                corners = [(min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))]
            elif len(corners) < 3:
                raise Bad(index, "a POLYGON needs three points")
            items.append((keyword.lower(), layer, shape, mask, tuple(corners)))
        elif keyword == "VIA":
            via = word(tokens, index)
            index += 1
            mask = None
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                mask = number(tokens, index + 2)
                index += 3
            orient = "N"
            if tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            if tokens[index] != "(":
                raise Bad(index, f"via {via} without a point")
            while tokens[index] == "(":
                corner, index = point(tokens, index, None)
                items.append(("placed via", via, orient, shape, mask, corner[:2]))
        elif keyword in NET_VALUES:
            word(tokens, index)
            index += 1
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            start = index
            while index < end and tokens[index] != "+":
                index += 1
            if index == start or (index - start) % 2:
                raise Bad(start, "unreadable PROPERTY")
        else:
            raise Bad(index - 1, f"unknown special net keyword {keyword}")
        shape = None
    if shape is not None:
        raise Bad(end, "a SHAPE that applies to nothing")
    return name, items


def section_count(words, path, line_number):
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise Unreadable(f"{path} line {line_number}: {' '.join(words)}")
    return int(words[1])


# stream the DEF, reading only its units, components and special nets, and stop once both sections are read
def read_layout(path, patterns, wanted=frozenset()):
    layout = {"path": path, "design": None, "units": None, "macros": {}, "nets": None, "components": None,
              "special items": 0}
    matches = {}
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        lines = enumerate(handle, 1)
        for line_number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) == 3:
                layout["design"] = words[1]
            elif words[0] == "UNITS":
                if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit() or words[4] != ";":
                    raise Unreadable(f"{path} line {line_number}: {line.strip()}")
                layout["units"] = int(words[3])
            elif words[0] == "COMPONENTS":
                declared = section_count(words, path, line_number)
                count = 0
                for tokens, marks in statements(lines, path, "COMPONENTS", quick_component):
                    count += 1
                    if isinstance(tokens, tuple):
                        fields, index = tokens
                        name, master = fields[1], fields[2]
                        place = None
                        first_line = marks
                    else:
                        try:
                            name, master, place = parse_component(tokens)
                        except (Bad, IndexError) as error:
                            index = error.index if isinstance(error, Bad) else len(tokens) - 1
                            raise Unreadable(f"{path} line {line_of(marks, index)}: {error}")
                        first_line = marks[0][1]
                    if master not in matches:
                        matches[master] = any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)
                    if matches[master] or name in wanted:
                        if name in layout["macros"]:
                            raise Unreadable(f"{path} line {first_line}: {name} is placed twice")
                        if place is None:
                            place = (fields[index + 1], int(fields[index + 3]), int(fields[index + 4]), fields[index + 6])
                        layout["macros"][name] = (master,) + place
                if count != declared:
                    raise Unreadable(f"{path}: COMPONENTS declares {declared} and holds {count}")
                layout["components"] = count
            elif words[0] == "SPECIALNETS":
                declared = section_count(words, path, line_number)
                layout["nets"] = {}
                for tokens, marks in statements(lines, path, "SPECIALNETS"):
                    try:
                        name, items = parse_special_net(tokens)
                    except (Bad, IndexError) as error:
                        index = error.index if isinstance(error, Bad) else len(tokens) - 1
                        raise Unreadable(f"{path} line {line_of(marks, index)}: {error}")
                    if name in layout["nets"]:
                        raise Unreadable(f"{path} line {marks[0][1]}: special net {name} twice")
                    layout["nets"][name] = collections.Counter(items)
                    layout["special items"] += len(items)
                if len(layout["nets"]) != declared:
                    raise Unreadable(f"{path}: SPECIALNETS declares {declared} and holds {len(layout['nets'])}")
            if layout["components"] is not None and layout["nets"] is not None:
                break
    return layout


def place_text(place):
    status, x, y, orient = place
    return status if x is None else f"{status} ( {x} {y} ) {orient}"


def point_text(corner):
    return "( " + " ".join(str(value) for value in corner if value is not None) + " )"


def item_text(item):
    kind = item[0]
    if kind in ("wire", "via", "point"):
        status, layer, width, shape, style, mask = item[1:7]
        text = f"{status} {layer} {width}" + (f" + SHAPE {shape}" if shape else "") + (f" + STYLE {style}" if style is not None else "")
        masked = f" MASK {mask}" if mask is not None else ""
        if kind == "wire":
            return f"{text} {point_text(item[7])}{masked} {point_text(item[8])}"
        if kind == "point":
            return f"{text} {point_text(item[7])}"
        via, x, y, pattern = item[7:]
        repeat = f" DO {pattern[0]} BY {pattern[1]} STEP {pattern[2]} {pattern[3]}" if pattern else ""
        return f"{text} ( {x} {y} ){masked} {via}{repeat}"
    if kind == "placed via":
        via, orient, shape, mask, corner = item[1:]
        return f"VIA {via} {orient}" + (f" SHAPE {shape}" if shape else "") + (f" MASK {mask}" if mask is not None else "") + \
            f" {point_text(corner)}"
    layer, shape, mask, corners = item[1:]
    return f"{kind.upper()} {layer}" + (f" SHAPE {shape}" if shape else "") + (f" MASK {mask}" if mask is not None else "") + \
        " " + " ".join(point_text(corner) for corner in corners)


def item_class(item):
    if item[0] in ("wire", "via", "point"):
        return f"{item[2]} {item[4] or 'no shape'} {item[0]}"
    if item[0] == "placed via":
        return f"{item[1]} placed via"
    return f"{item[1]} {item[0]}"


def compare_macros(start, final, units, patterns):
    faults = []
    masters = collections.Counter(entry[0] for entry in start["macros"].values())
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(master, pattern) for master in masters):
            raise Unreadable(f"{start['path']} has no instance of a master matching {pattern}")
    for name in sorted(start["macros"]):
        before = start["macros"][name]
        after = final["macros"].get(name)
        if after is None:
            faults.append(f"macro {name} ({before[0]}) is missing from the final")
        elif after[0] != before[0]:
            faults.append(f"macro {name} changed master from {before[0]} to {after[0]}")
        elif after != before:
            shift = ""
            if before[2] is not None and after[2] is not None and units:
                shift = f", by {(after[2] - before[2]) / units:.3f} {(after[3] - before[3]) / units:.3f} um"
            faults.append(f"macro {name} ({before[0]}) moved from {place_text(before[1:])} to {place_text(after[1:])}{shift}")
    for name in sorted(set(final["macros"]) - set(start["macros"])):
        after = final["macros"][name]
        faults.append(f"macro {name} ({after[0]}) is added at {place_text(after[1:])}")
    summary = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
    return faults, f"macros: {len(start['macros'])} compared ({summary}), {len(faults)} differ"


def compare_grid(start, final):
    faults = []
    lines = []
    final_nets = final["nets"] or {}
    for name in sorted(set(start["nets"]) | set(final_nets)):
        if name not in final_nets:
            faults.append(f"special net {name} is missing from the final")
            continue
        if name not in start["nets"]:
            faults.append(f"special net {name} is added in the final")
            continue
        before, after = start["nets"][name], final_nets[name]
        removed = before - after
        added = after - before
        line = f"special net {name}: {sum(before.values())} items compared"
        if removed or added:
            changes = collections.defaultdict(lambda: [0, 0])
            for item, count in removed.items():
                changes[item_class(item)][0] += count
            for item, count in added.items():
                changes[item_class(item)][1] += count
            detail = ", ".join(f"{label} -{gone} +{new}" for label, (gone, new) in sorted(changes.items()))
            line += f", {sum(removed.values())} removed, {sum(added.values())} added ({detail})"
            for text in sorted(item_text(item) for item in removed.elements()):
                faults.append(f"{name}: removed {text}")
            for text in sorted(item_text(item) for item in added.elements()):
                faults.append(f"{name}: added {text}")
        lines.append(line)
    return faults, lines


def compare(arguments):
    began = time.monotonic()
    start = read_layout(arguments.start, arguments.macro)
    if start["components"] is None or start["nets"] is None:
        raise Unreadable(f"{arguments.start} has no {'COMPONENTS' if start['components'] is None else 'SPECIALNETS'} section")
    read_start = time.monotonic()
    final = read_layout(arguments.final, arguments.macro, frozenset(start["macros"]))
    read_final = time.monotonic()
    design = start["design"] or arguments.start
    print(f"start {arguments.start}: {start['components']} components, {len(start['macros'])} macros, "
          f"{len(start['nets'])} special nets, {start['special items']} wiring items ({read_start - began:.1f} s)")
    print(f"final {arguments.final}: {final['components']} components, {len(final['macros'])} macros, "
          f"{len(final['nets'] or {})} special nets, {final['special items']} wiring items ({read_final - read_start:.1f} s)")

    if start["units"] != final["units"]:
        print(f"FAIL macros_grid {design}: DEF units differ, {start['units']} in the start and {final['units']} in the final")
        return 1
    units = start["units"]
    faults = []
    if arguments.macro:
        macro_faults, line = compare_macros(start, final, units, arguments.macro)
        faults += macro_faults
        print(line)
    else:
        print("macros: not compared, no --macro given")
    if final["components"] is None:
        faults.append("the final has no COMPONENTS section")
    grid_faults, lines = compare_grid(start, final)
    faults += grid_faults
    for line in lines:
        print(line)
    if final["nets"] is None:
        faults.append("the final has no SPECIALNETS section")

    for fault in faults[:SHOWN]:
        print(f"FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"FAIL ... and {len(faults) - SHOWN} more differences")
    took = f"{time.monotonic() - began:.1f} s"
    if faults:
        print(f"FAIL macros_grid {design}: {len(faults)} {'difference' if len(faults) == 1 else 'differences'} from the start ({took})")
        return 1
    print(f"PASS macros_grid {design}: macros and supply grid as in the start ({took})")
    return 0


# bad cases: one edit of a copy of a real layout, written line for line otherwise
def read_case(path):
    edits = []
    expected = []
    for line_number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "expect":
            expected.append(line.split(None, 1)[1].strip())
            continue
        found = re.fullmatch(r"move (\S+) by (-?\d+) (-?\d+)", " ".join(words))
        if found:
            edits.append(("move", found.group(1), int(found.group(2)), int(found.group(3))))
            continue
        found = re.fullmatch(r"cut (\S+) (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) from (-?\d+) to (-?\d+)", " ".join(words))
        if found:
            edits.append(("cut", found.group(1), found.group(2)) + tuple(int(value) for value in found.groups()[2:]))
            continue
        raise Unreadable(f"{path} line {line_number}: {line.strip()}")
    if len(edits) != 1 or not expected:
        raise Unreadable(f"{path} must hold one edit and at least one expect line")
    return edits[0], expected


def move_line(line, edit):
    _, name, dx, dy = edit
    words = line.split()
    if len(words) < 3 or words[0] != "-" or words[1] != name:
        return None
    if words[-1] != ";":
        raise Unreadable(f"the component {name} spans more than one line")
    found = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", line)
    if not found:
        raise Unreadable(f"the component {name} is not placed")
    moved = f"+ {found.group(1)} ( {int(found.group(2)) + dx} {int(found.group(3)) + dy} )"
    return line[:found.start()] + moved + line[found.end():]


def cut_line(line, edit):
    _, _, layer, x0, y0, x1, y1, low, high = edit
    found = re.fullmatch(rf"(\s*)(NEW|\+ ROUTED|\+ FIXED|\+ COVER) {re.escape(layer)} (\d+) (.*?)\( {x0} {y0} \) \( {x1} {y1} \)( ;)?\n?",
                         line)
    if not found:
        return None
    indent, head, width, middle, end = found.groups()
    if x0 == x1 and min(y0, y1) < low < high < max(y0, y1):
        first, second = ((x0, min(y0, y1)), (x0, low)), ((x0, high), (x0, max(y0, y1)))
    elif y0 == y1 and min(x0, x1) < low < high < max(x0, x1):
        first, second = ((min(x0, x1), y0), (low, y0)), ((high, y0), (max(x0, x1), y0))
    else:
        raise Unreadable(f"the cut from {low} to {high} does not lie inside the segment")
    text = lambda pair: " ".join(f"( {x} {y} )" for x, y in pair)
    return f"{indent}{head} {layer} {width} {middle}{text(first)}\n{indent}NEW {layer} {width} {middle}{text(second)}{end or ''}\n"


def apply_case(arguments):
    edit, expected = read_case(arguments.apply)
    done = 0
    section = None
    net = None
    try:
        source = open(arguments.start, encoding="latin-1")
    except OSError as error:
        raise Unreadable(f"{arguments.start}: {error.strerror}")
    with source, open(arguments.write, "w", encoding="latin-1") as out:
        for line in source:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["SPECIALNETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "SPECIALNETS" and words[:1] == ["-"]:
                net = words[1]
            changed = None
            if edit[0] == "move" and section == "COMPONENTS":
                changed = move_line(line, edit)
            elif edit[0] == "cut" and section == "SPECIALNETS" and net == edit[1]:
                changed = cut_line(line, edit)
            if changed is not None:
                done += 1
                line = changed
            out.write(line)
    if done != 1:
        raise Unreadable(f"the edit of {arguments.apply} matched {done} places in {arguments.start}, not one")
    print(f"case {arguments.apply} applied to a copy of {arguments.start} at {arguments.write}")
    for text in expected:
        print(f"expect {text}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final")
    parser.add_argument("--macro", nargs="+", default=[])
    parser.add_argument("--apply", help="bad case to apply to a copy of the start")
    parser.add_argument("--write", help="the edited copy")
    arguments = parser.parse_args()
    if bool(arguments.apply) == bool(arguments.final) or bool(arguments.apply) != bool(arguments.write):
        parser.error("give --final, or --apply with --write")
    # the layouts' items are never freed while the check runs, so collection would only cost time
    gc.disable()
    try:
        sys.exit(apply_case(arguments) if arguments.apply else compare(arguments))
    except (Unreadable, OSError) as error:
        print(f"FAIL macros_grid cannot compare: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
