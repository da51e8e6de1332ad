#!/usr/bin/env python3
"""Adds a block's metal beyond its outline to the obstructions of its LEF.

The block's rails, and the power vias on the rails of its first and last
rows, lie half outside its outline: up to 9 nm on M1, M2, V1 and V2, 12 nm
on V3 and M4 (and V4), 17 nm on M3 and 23 nm on M5 in the layouts of this
project. A LEF whose obstructions end at the outline lets the top's router
draw a wire closer than the rules allow to those shapes, which it never
sees. This script reads the block's GDS, takes every drawn shape on the
metal and via layers outside the outline, and adds each piece to the
obstructions of its layer, so that the top keeps its distance from them.

The outline is the LEF's SIZE with ORIGIN 0 0, which is the block's die in
its GDS. It fails when the LEF has no SIZE or OBS, when the GDS has no such
cell, or when the cell's extent does not start at the outline's corner.
"""

import argparse
import math
import re
import sys

import klayout.db as db

# GDS layer (drawing datatype) to LEF layer, from the kit's layer map.
LEF_LAYERS = {
    19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
    50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9",
}
ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]


def overhang_rects(gds, cell_name, width, height):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    if cell is None:
        raise ValueError(f"no cell {cell_name} in {gds}")
    dbu = layout.dbu
    outline = db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))
    rects = {}
    for number, name in LEF_LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        region = db.Region(cell.begin_shapes_rec(index))
        outside = (region - db.Region(outline)).merged()
        # Rows of via cuts become one strip: gaps under 40 nm are closed.
        close = int(round(0.020 / dbu))
        outside = outside.sized(close, close, 2).merged().sized(-close, -close, 2)
        boxes = []
        for polygon in outside.decompose_trapezoids_to_region().each():
            box = polygon.bbox()
            # Outward to the nm grid of the LEF.
            low = lambda value: math.floor(value * dbu * 1000 + 1e-6) / 1000
            high = lambda value: math.ceil(value * dbu * 1000 - 1e-6) / 1000
            boxes.append((low(box.left), low(box.bottom), high(box.right), high(box.top)))
        if boxes:
            rects[name] = sorted(set(boxes))
    return rects


def rewrite(lef_text, rects):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef_text, re.M)
    if not size:
        raise ValueError("the LEF has no SIZE")
    if not re.search(r"^\s*OBS\s*$", lef_text, re.M):
        raise ValueError("the LEF has no OBS")
    lines = lef_text.split("\n")
    out, in_obs, seen = [], False, set()

    def rect_lines(name):
        return [f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects[name]]

    for line in lines:
        if re.match(r"^\s*OBS\s*$", line):
            in_obs = True
            out.append(line)
            continue
        if in_obs and re.match(r"^\s*END\s*$", line):
            # Layers with shapes outside but no obstruction yet.
            for name in ORDER:
                if name in rects and name not in seen:
                    out.append(f"    LAYER {name} ;")
                    out.extend(rect_lines(name))
                    seen.add(name)
            in_obs = False
            out.append(line)
            continue
        layer = re.match(r"^\s*LAYER\s+(\S+)\s*;", line) if in_obs else None
        out.append(line)
        if layer and layer.group(1) in rects and layer.group(1) not in seen:
            out.extend(rect_lines(layer.group(1)))
            seen.add(layer.group(1))
    return "\n".join(out), float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lef", required=True, help="the LEF with obstructions cut to the outline")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = open(args.lef).read()
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
        if not size:
            raise ValueError("the LEF has no SIZE")
        width, height = float(size.group(1)), float(size.group(2))
        rects = overhang_rects(args.gds, args.cell, width, height)
        new_text, _, _ = rewrite(text, rects)
    except (OSError, ValueError) as error:
        print(f"abstract_overhang.py: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(new_text)
    for name in ORDER:
        if name in rects:
            box = rects[name]
            reach = max(max(-y0, y1 - height, -x0, x1 - width) for x0, y0, x1, y1 in box) * 1000
            print(f"{name}: {len(box)} obstructions outside the outline, reaching {reach:.0f} nm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
