#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

# Cells that carry no logic, left out of the density.
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP"}

# DEF orientations as KLayout transformations about the origin.
ORIENTATIONS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}

# The same, in the names of the plan and of OpenROAD's reports.
ORIENTATION_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

# Fill, frame, stipple (0 solid, 1 hollow, 5 hatched) and line width a layer.
STYLE = {
    "density1": (0xeeeeee, None, 0, 0),
    "density2": (0xdcdcdc, None, 0, 0),
    "density3": (0xc4c4c4, None, 0, 0),
    "density4": (0xa8a8a8, None, 0, 0),
    "density5": (0x8c8c8c, None, 0, 0),
    "channel": (0xf08c00, 0xf08c00, 1, 3),
    "spine": (0x2a9d4a, 0x2a9d4a, 1, 2),
    "sram_fill": (0xd2ddf5, None, 0, 0),
    "sram": (0x3a6fd8, 0x12308a, 5, 2),
    "partition": (0x000000, 0x000000, 1, 2),
    "die": (0x000000, 0x404040, 1, 1),
    "pin": (0xd01010, 0xd01010, 0, 0),
    "text": (0x101010, 0x101010, 1, 1),
}
DENSITY_STEPS = (0.05, 0.25, 0.45, 0.65, 0.85)
DENSITY_LEVELS = len(DENSITY_STEPS)


class DesignError(Exception):
    pass


# LEF AND DEF
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"size": None, "class": ""}
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def def_statements(lines, end):
    statement = []
    for line in lines:
        if line.startswith(end):
            return
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []
    raise DesignError(f"no {end}")


def read_def(path):
    design = {"path": path, "name": None, "units": None, "die": None, "components": [], "pins": [], "signal_pins": 0}
    numbers = re.compile(r"-?\d+")
    with open(path, errors="replace") as lines:
        for line in lines:
            if line.startswith("DESIGN "):
                design["name"] = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [int(value) for value in numbers.findall(line)]
                design["die"] = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
            elif line.startswith("COMPONENTS"):
                for statement in def_statements(lines, "END COMPONENTS"):
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    words = statement.split()
                    if place is None:
                        raise DesignError(f"{path}: unplaced component {words[1]}")
                    design["components"].append((words[1], words[2], int(place.group(1)), int(place.group(2)),
                                                 place.group(3)))
            elif line.startswith("PINS"):
                for statement in def_statements(lines, "END PINS"):
                    boxes = pin_boxes(statement, path)
                    design["pins"].extend(boxes)
                    design["signal_pins"] += 1 if boxes else 0
            elif line.startswith(("SPECIALNETS", "NETS")):
                break
    if design["name"] is None or design["units"] is None or design["die"] is None:
        raise DesignError(f"{path}: no DESIGN, UNITS or DIEAREA")
    return design


def pin_boxes(statement, path):
    use = re.search(r"\+ USE (\w+)", statement)
    if use and use.group(1) in ("POWER", "GROUND"):
        return []
    boxes = []
    for port in re.split(r"\+ PORT", statement):
        shapes = re.findall(r"\+ LAYER (\w+) (?:\+ \w+ \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if shapes and place is None:
            raise DesignError(f"{path}: pin without a location: {statement[:60]}")
        for layer, *corners in shapes:
            trans = db.Trans(ORIENTATIONS[place.group(3)], db.Vector(int(place.group(1)), int(place.group(2))))
            boxes.append((layer, trans * db.Box(*[int(value) for value in corners])))
    return boxes


def placement(orientation, x, y, width, height):
    # DEF places the lower-left corner of the turned outline at the location.
    rotation = db.Trans(ORIENTATIONS[orientation], db.Vector())
    corner = (rotation * db.Box(0, 0, width, height)).p1
    return db.Trans(ORIENTATIONS[orientation], db.Vector(x - corner.x, y - corner.y))


# LEVEL CONTENTS
def contents(design, macros, blocks):
    cells = []
    srams = []
    instances = []
    for name, master, x, y, orientation in design["components"]:
        if master in blocks:
            block = blocks[master]
            width, height = block["die"][2], block["die"][3]
            instances.append((f"{name} {ORIENTATION_NAMES[orientation]}", master,
                              placement(orientation, x, y, width, height)))
            continue
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            raise DesignError(f"{design['path']}: no LEF size for {master}")
        if macro["class"] in PHYSICAL_CLASSES:
            continue
        width = round(macro["size"][0] * design["units"])
        height = round(macro["size"][1] * design["units"])
        box = placement(orientation, x, y, width, height) * db.Box(0, 0, width, height)
        if macro["class"].startswith("BLOCK"):
            srams.append((name, master, box))
        else:
            cells.append((box.center().x, box.center().y, box.area()))
    return cells, srams, instances


def density_regions(cells, die, step):
    x0, y0, x1, y1 = die
    columns = max(1, round((x1 - x0) / step))
    rows = max(1, round((y1 - y0) / step))
    regions = [db.Region() for _ in range(DENSITY_LEVELS)]
    if not cells:
        return regions
    points = numpy.array(cells, dtype=float)
    area, _, _ = numpy.histogram2d(points[:, 0], points[:, 1], bins=(columns, rows),
                                   range=((x0, x1), (y0, y1)), weights=points[:, 2])
    bin_width = (x1 - x0) / columns
    bin_height = (y1 - y0) / rows
    level = numpy.digitize(area / (bin_width * bin_height), DENSITY_STEPS)
    for column in range(columns):
        for row in range(rows):
            if level[column, row]:
                left = round(x0 + column * bin_width)
                bottom = round(y0 + row * bin_height)
                regions[level[column, row] - 1].insert(
                    db.Box(left, bottom, round(left + bin_width), round(bottom + bin_height)))
    return [region.merged() for region in regions]


def bank_channels(srams, widest):
    # Two SRAMs side by side at the same height with a narrow gap between them.
    channels = []
    for index, (_, _, left) in enumerate(srams):
        for _, _, right in srams[index + 1:]:
            if left.bottom != right.bottom or left.height() != right.height():
                continue
            first, second = sorted((left, right), key=lambda box: box.left)
            gap = second.left - first.right
            if 0 < gap <= widest:
                channels.append(db.Box(first.right, first.bottom, second.left, first.top))
    return channels


# PICTURE LAYOUT
class Picture:
    def __init__(self, units, scale):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.units = units
        self.scale = scale
        self.layers = {name: self.layout.layer(index + 1, 0, name) for index, name in enumerate(STYLE)}

    def add(self, cell, layer, shape):
        cell.shapes(self.layers[layer]).insert(shape)

    def text(self, cell, string, x, y, pixels, align=db.HAlign.HAlignLeft):
        text = db.Text(string, db.Trans(db.Vector(round(x), round(y))))
        text.size = round(pixels * self.scale)
        text.halign = align
        self.add(cell, "text", text)

    def level(self, name, design, macros, blocks, bin_size, pin_size, labels):
        cell = self.layout.create_cell(name)
        cells, srams, instances = contents(design, macros, blocks)
        x0, y0, x1, y1 = design["die"]

        for level, region in enumerate(density_regions(cells, design["die"], bin_size)):
            cell.shapes(self.layers[f"density{level + 1}"]).insert(region)

        for channel in bank_channels(srams, round(20 * self.units)):
            # Drawn a little inside the SRAMs' edges, which would hide its sides.
            self.add(cell, "channel", channel.enlarged(-round(3 * self.scale), 0))
            if labels:
                self.text(cell, "channel", channel.center().x, channel.bottom - 16 * self.scale, 12,
                          db.HAlign.HAlignCenter)

        for sram_name, master, box in srams:
            self.add(cell, "sram_fill", box)
            self.add(cell, "sram", box)
            if labels:
                kind = "ibuf" if "ibuf" in sram_name else "bank"
                self.text(cell, kind, box.center().x, box.center().y, 13, db.HAlign.HAlignCenter)

        for _, box in design["pins"]:
            self.add(cell, "pin", box.enlarged(max(0, (pin_size[0] - box.width()) // 2),
                                               max(0, (pin_size[1] - box.height()) // 2)) & db.Box(*design["die"]))

        north_row = []
        south_row = []
        for instance_name, master, trans in instances:
            cell.insert(db.CellInstArray(blocks[master]["cell"], trans))
            outline = trans * db.Box(*blocks[master]["die"])
            self.add(cell, "partition", outline)
            if outline.center().y > (y0 + y1) / 2:
                north_row.append(outline)
                self.text(cell, instance_name, outline.left, outline.top + 3 * self.scale, 14)
            else:
                south_row.append(outline)
                self.text(cell, instance_name, outline.left, outline.bottom - 17 * self.scale, 14)

        # The spine is the gap between the two rows of partitions.
        if north_row and south_row:
            north = min(box.bottom for box in north_row)
            south = max(box.top for box in south_row)
            if south < north:
                self.add(cell, "spine", db.Box(x0, south, x1, north))
                self.text(cell, "spine (front end)", x0 + 24 * self.scale, (south + north) / 2 - 7 * self.scale, 15)

        self.add(cell, "die", db.Box(*design["die"]))
        return cell

    def legend(self, cell, design, bar):
        x0, y0, x1, _ = design["die"]
        layers = sorted({layer for layer, _ in design["pins"]})
        pins = f"{design['signal_pins']} signal pins on {', '.join(layers)}" if len(layers) == 1 else "signal pins"
        line = y0 - 34 * self.scale
        height = 14 * self.scale
        x = x0
        for layer, label in (("sram", "SRAM"), ("channel", "bank channel"), ("pin", pins),
                             ("density3", "standard cells, darker is denser")):
            self.add(cell, layer, db.Box(round(x), round(line), round(x + 24 * self.scale), round(line + height)))
            self.text(cell, label, x + 30 * self.scale, line, 15)
            x += (len(label) * 13 + 50) * self.scale

        length = round(bar * self.units)
        self.add(cell, "text", db.Box(x1 - length, round(line), x1, round(line + 4 * self.scale)))
        self.text(cell, f"{bar:g} um", x1 - length / 2, line + 7 * self.scale, 15, db.HAlign.HAlignCenter)


def render(picture, cell, die, width, path):
    view = lay.LayoutView()
    view.show_layout(picture.layout, False)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                       ("apply-text-trans", "true"), ("text-point-mode", "false"), ("bitmap-oversampling", "1")):
        view.set_config(key, value)
    view.select_cell(cell.cell_index(), 0)
    view.max_hier()
    view.add_missing_layers()

    names = list(STYLE)
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        fill, frame, stipple, line = STYLE[names[properties.source_layer - 1]]
        properties.fill_color = fill
        properties.frame_color = fill if frame is None else frame
        properties.dither_pattern = stipple
        properties.width = line
        properties.vertex_size = 0
        view.set_layer_properties(layers, properties)
        layers.next()

    x0, y0, x1, y1 = [value * picture.layout.dbu for value in die]
    margin = 10 * picture.scale * picture.layout.dbu
    box = db.DBox(x0 - margin, y0 - 44 * picture.scale * picture.layout.dbu, x1 + margin, y1 + margin)
    height = round(width * box.height() / box.width())
    view.save_image_with_options(path, width, height, 0, 1, 0, box, False)


def main():
    parser = argparse.ArgumentParser(description="Draw a level's SRAMs, partitions, pins and cell density to a PNG.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "DEF"),
                        help="a hardened block and its own final DEF, drawn into each instance")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--width", type=int, default=1400, help="pixels across")
    parser.add_argument("--bin", type=float, default=2.16, help="density bin in um")
    parser.add_argument("--bar", type=float, default=20.0, help="scale bar in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
        x0, y0, x1, y1 = design["die"]
        picture = Picture(design["units"], (x1 - x0) / args.width)
        bin_size = round(args.bin * design["units"])
        pin_size = (round(3 * picture.scale), round(12 * picture.scale))

        blocks = {}
        for name, path in args.block:
            block = read_def(path)
            if block["units"] != design["units"]:
                raise DesignError(f"{path}: DEF units differ from {args.def_file}")
            block["cell"] = picture.level(name, block, macros, {}, bin_size, pin_size, False).cell_index()
            blocks[name] = block

        top = picture.level(design["name"], design, macros, blocks, bin_size, pin_size, not blocks)
        picture.legend(top, design, args.bar)
        render(picture, top, design["die"], args.width, args.out)
    except (DesignError, OSError, ValueError) as error:
        sys.exit(f"picture: {error}")
    print(f"picture: wrote {args.out}")


if __name__ == "__main__":
    main()
