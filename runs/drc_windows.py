#!/usr/bin/env python3
"""Map the windows that sign-off's drc check read, for the run records.

Each window of a drc run is a clip of the die in drc/windowN.gds. A window is
placed on the die's grid of windows by the midpoint of the 2% and 98%
quantiles of the centres of its small shapes. The map shows north at the top,
X for a window read at least once and a dot for one never read.
"""
import argparse
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

SMALL_UM = 5.0


def window_cell(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs = []
    ys = []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box.width() < SMALL_UM and box.height() < SMALL_UM:
                xs.append(box.center().x)
                ys.append(box.center().y)
            shapes.next()
    if not xs:
        raise ValueError(f"{path}: no small shapes")
    x = float(np.mean(np.quantile(xs, [0.02, 0.98])))
    y = float(np.mean(np.quantile(ys, [0.02, 0.98])))
    column = min(columns - 1, int(x / (width / columns)))
    row = min(rows - 1, int(y / (height / rows)))
    return column, row


def read_map(path):
    """Cells marked X in a committed map, north row first."""
    lines = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    cells = set()
    for index, line in enumerate(lines):
        row = len(lines) - 1 - index
        cells |= {(column, row) for column, mark in enumerate(line) if mark == "X"}
    return cells


def draw(cells, columns, rows):
    return "\n".join("".join("X" if (column, row) in cells else "." for column in range(columns))
                     for row in reversed(range(rows)))


def main():
    options = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    options.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    options.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    options.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    options.add_argument("--previous", help="a map of windows read before, as this script draws it")
    options.add_argument("--out", help="also write the union map here")
    args = options.parse_args()
    width, height = args.die
    columns, rows = args.grid

    union = read_map(args.previous) if args.previous else set()
    before = len(union)
    for run in args.runs:
        windows = sorted(Path(run, "drc").glob("window*.gds"))
        if not windows:
            sys.exit(f"{run}: no drc windows")
        cells = {window_cell(path, width, height, columns, rows) for path in windows}
        new = cells - union
        union |= cells
        print(f"{run}: {len(windows)} windows on {len(cells)} cells, {len(new)} not read before, "
              f"{len(union)} of {columns * rows} read")
    print(f"read before: {before}; now {len(union)} of {columns * rows}")
    picture = draw(union, columns, rows)
    print(picture)
    if args.out:
        Path(args.out).write_text(picture + "\n")


if __name__ == "__main__":
    main()
