import re
import sys

DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
                "SPECIALNETS", "NETS", "SCANCHAINS", "PROPERTYDEFINITIONS", "STYLES"}


class Unreadable(Exception):
    pass


# a figure that can't be measured is a miss, never a pass
def judge(figure, action):
    try:
        lines = action()
    except (Unreadable, OSError) as error:
        lines = [f"FAIL {figure} cannot be measured: {error}"]
    if not lines:
        lines = [f"FAIL {figure} measured nothing"]
    for line in lines:
        print(line)
    sys.exit(1 if any(line.startswith("FAIL") for line in lines) else 0)


def verdict(ok):
    return "PASS" if ok else "FAIL"


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = site = None
        inside = None
        properties = False
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            try:
                if properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None and site is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        properties = True
                    elif words[0] == "MACRO" and len(words) == 2:
                        macro = words[1]
                        masters.setdefault(macro, {"class": None, "size": None})
                    elif words[0] == "SITE" and len(words) == 2:
                        site = words[1]
                    continue
                if site is not None:
                    if words[0] == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[:2] == ["END", site]:
                        site = None
                    continue

                # pins and obstructions carry CLASS and END words of their own
                if inside is not None:
                    if words[0] == "END" and (inside == "OBS" or words[1:2] == [inside]):
                        inside = None
                    continue
                if words[0] == "PIN":
                    inside = words[1]
                elif words[0] == "OBS":
                    inside = "OBS"
                elif words[0] == "CLASS":
                    masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", macro]:
                    macro = None
            except (IndexError, ValueError):
                raise Unreadable(f"{path} line {number}: {line.strip()}")
        if macro is not None or site is not None or inside is not None:
            raise Unreadable(f"{path} ends inside {macro or site}")
    return masters, sites


def master_of(masters, name):
    master = masters.get(name)
    if master is None:
        raise Unreadable(f"no LEF for the master {name}")
    if master["class"] is None or master["size"] is None:
        raise Unreadable(f"the LEF of {name} has no CLASS or SIZE")
    return master


def read_def(path):
    design = {"name": None, "units": None, "die": None, "rows": [], "components": None}
    skipping = None
    count = None
    words = []
    with open(path) as stream:
        for line in stream:
            found = line.split()
            if not found:
                continue

            # routed nets are long, so skipped sections are not gathered into statements
            if skipping is not None:
                if found[:2] == ["END", skipping]:
                    skipping = None
                continue
            if words or found[0] != "END":
                words.extend(found)
                if words[-1] != ";":
                    continue
            else:
                words = found
            try:
                if count is not None:
                    if words[:2] == ["END", "COMPONENTS"]:
                        if len(design["components"]) != count:
                            raise Unreadable(f"{path} lists {len(design['components'])} components, not {count}")
                        count = None
                    else:
                        design["components"].append(component(words))
                    continue
                keyword = words[0]
                if keyword in DEF_SECTIONS:
                    skipping = keyword
                elif keyword == "COMPONENTS":
                    count = int(words[1])
                    design["components"] = []
                elif keyword == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    points = [int(word) for word in words[1:-1] if word not in "()"]
                    if len(points) != 4:
                        raise Unreadable(f"{path}: the die area is not a rectangle")
                    design["die"] = tuple(points)
                elif keyword == "ROW":
                    design["rows"].append(row(words))
                elif words[:2] == ["END", "DESIGN"]:
                    break
            except (IndexError, ValueError):
                raise Unreadable(f"{path}: {' '.join(words[:12])}")
            finally:
                words = []
        else:
            raise Unreadable(f"{path} has no END DESIGN")
    if design["name"] is None or design["units"] is None or design["die"] is None:
        raise Unreadable(f"{path} has no DESIGN, UNITS or DIEAREA")
    return design


def component(words):
    if words[0] != "-":
        raise ValueError(words)
    entry = {"name": words[1], "master": words[2], "place": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            entry["place"] = (int(words[index + 2]), int(words[index + 3]))
            entry["orient"] = words[index + 5]
    return entry


def row(words):
    found = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))? ;", " ".join(words))
    if not found:
        raise ValueError(words)
    site, x, y, across, up, step_x, step_y = found.groups()
    return {"site": site, "x": int(x), "y": int(y), "across": int(across), "up": int(up),
            "step": (int(step_x or 0), int(step_y or 0))}


# the core is the bounding box of the rows, as the database takes it, so rows cut around macros don't shrink it
def core_box(design, sites):
    if not design["rows"]:
        raise Unreadable("the DEF has no rows")
    units = design["units"]
    boxes = []
    for entry in design["rows"]:
        if entry["site"] not in sites:
            raise Unreadable(f"no LEF for the site {entry['site']}")
        width, height = (round(value * units) for value in sites[entry["site"]])
        step_x = entry["step"][0] or width
        step_y = entry["step"][1] or height
        boxes.append((entry["x"], entry["y"], entry["x"] + step_x * (entry["across"] - 1) + width,
                      entry["y"] + step_y * (entry["up"] - 1) + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
