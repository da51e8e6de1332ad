#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF and its cells' layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="cells without a layout that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH LEF VIEWS
    # The reader looks for LEFs from the DEF's folder, so each is named by its
    # full path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # Each layout replaces the LEF view of the cell of the same name.
    drawn = set()
    for path in args.gds:
        cells = db.Layout()
        cells.read(path)
        drawn.update(cell.name for cell in cells.each_cell() if not cell.is_empty())
        gds_options = db.LoadLayoutOptions()
        gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, gds_options)

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.prune_cell(index, -1)

    # CELLS WITHOUT A LAYOUT
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for name in sorted(lef_macros(args.lef[1:])):
        cell = layout.cell(name)
        if cell is None or name in drawn:
            continue
        if allow_empty and allow_empty.fullmatch(name):
            print(f"stream: {name} has no layout and stays empty")
            cell.clear()
        else:
            missing.append(name)
    if missing:
        sys.exit("stream: no layout for " + " ".join(missing))

    # Without timestamps the GDS of one layout is the same file in every
    # build, so that a partition's sign-off run matches the GDS that the top
    # merges.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"stream: wrote {args.out} with {sum(1 for _ in top.each_child_cell())} cell masters under {args.top}")


if __name__ == "__main__":
    main()
