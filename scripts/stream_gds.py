import argparse
import os
import sys

import klayout.db as db


VIA_PREFIX = "VIA_"
WIRING_WORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "ROUTED", "FIXED", "COVER", "NOSHIELD"}


def used_vias(def_file):
    names = set()
    wiring = False
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                wiring = True
            elif words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                wiring = False
            elif wiring and ")" in words:
                after = words[len(words) - 1 - words[::-1].index(")") + 1:]
                if after and after[0] not in WIRING_WORDS and after[0][0].isalpha():
                    names.add(after[0])
    return names


def parse():
    parser = argparse.ArgumentParser(
        description="Stream a routed DEF to GDS with the layouts of its cells and blocks. Files may also be "
                    "given by suffix alone (.def, .lef, .gds, .lyt); the last .gds is then the output.")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--gds", nargs="+", default=[])
    parser.add_argument("--layers")
    parser.add_argument("--empty", nargs="+", default=[],
                        help="cells that have no layout and stay empty")
    parser.add_argument("--out")
    args = parser.parse_args()

    for name in args.files:
        suffix = os.path.splitext(name)[1].lower()
        if suffix == ".def" and args.def_file is None:
            args.def_file = name
        elif suffix == ".lef":
            args.lef.append(name)
        elif suffix == ".gds":
            args.gds.append(name)
        elif suffix == ".lyt":
            args.layers = name
        else:
            parser.error(f"{name}: not a DEF, LEF, GDS or layer file")
    if args.out is None and args.gds:
        args.out = args.gds.pop()
    if args.layers is None:
        platform = os.environ.get("PLATFORM_DIR",
                                  os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
        args.layers = os.path.join(platform, "KLayout", "asap7.lyt")
    if args.def_file is None or args.out is None or not args.lef:
        parser.error("a DEF, at least one LEF and an output GDS are needed")
    for name in [args.def_file, args.layers] + args.lef + args.gds:
        if not os.path.isfile(name):
            parser.error(f"{name}: no such file")
    return args


def main():
    args = parse()

    # LEF paths are given whole, because the technology file counts its own from the DEF's folder, and
    # the signal vias are lost with only a warning when they point nowhere
    technology = db.Technology()
    technology.load(os.path.abspath(args.layers))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(name) for name in args.lef]
    config.macro_resolution_mode = 2
    config.read_lef_with_def = False
    config.via_cellname_prefix = VIA_PREFIX

    layout = db.Layout()
    layout.read(args.def_file, options)
    # the LEF macros that the DEF places stand as empty placeholders until the streams fill them
    top = layout.top_cell()
    placed = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    print(f"{args.def_file}: top cell {top.name}, {len(placed)} kinds of cell and block placed")

    # a cell that two files hold keeps the first one's layout
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for name in args.gds:
        layout.read(name, merge)
        print(f"read {name}")

    missing = []
    empty = []
    for name in placed:
        cell = layout.cell(name)
        if cell.bbox().empty():
            if name in args.empty:
                empty.append(name)
            else:
                missing.append(name)
    for name in empty:
        print(f"no layout, kept empty: {name}")
    for name in args.empty:
        if name not in placed:
            print(f"named to stay empty but not placed: {name}")
    if missing:
        for name in missing:
            print(f"no layout for {name}", file=sys.stderr)
        sys.exit(1)

    # only the design's own tree is written, not the rest of the libraries
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(top.name).copy_tree(top)
    output.write(args.out)

    # every via that the wiring names must have come through; one that no LEF or DEF defines is dropped with
    # a warning alone
    lost = sorted(name for name in used_vias(args.def_file) if output.cell(VIA_PREFIX + name) is None)
    if lost:
        print(f"vias without a definition: {' '.join(lost)}", file=sys.stderr)
        sys.exit(1)

    # the cut layers of the map must carry the router's vias
    cuts = set()
    for line in config.layer_map.to_string().splitlines():
        source, _, target = line.partition(":")
        if source.strip().startswith("V") and source.strip()[1:].isdigit() and "/" in target:
            number, datatype = target.split("/")[:2]
            cuts.add((int(number), int(datatype.split()[0])))
    vias = 0
    written = output.top_cell()
    for index in output.layer_indexes():
        info = output.get_info(index)
        if (info.layer, info.datatype) not in cuts:
            continue
        vias += written.shapes(index).size()
        for inst in written.each_inst():
            if output.cell(inst.cell_index).name in placed:
                continue
            shapes = output.cell(inst.cell_index).begin_shapes_rec(index)
            while not shapes.at_end():
                vias += 1
                shapes.next()
    print(f"{args.out}: {output.cells()} cells, {vias} cuts of the routing")
    if vias == 0:
        print("no vias in the stream", file=sys.stderr)
        sys.exit(1)

if __name__ == "__main__":
    main()
