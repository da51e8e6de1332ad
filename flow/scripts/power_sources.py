#!/usr/bin/env python3
"""Write the feed points of the static drop analysis of both levels."""

import argparse
import re
import sys

STRIPE = re.compile(r"(?:NEW|ROUTED) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
COMPONENT = re.compile(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")

BUMP_PITCH = 40.0       # um, each rail
PAD_SIZE = 16.0         # um
PAD_POINT_STEP = 2.0    # um along a strap under a pad


def read_def(path):
    """Stripes of each supply net by layer, components, die and units."""
    stripes = {}
    components = {}
    units = None
    die = None
    net = None
    in_special = False
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif text.startswith("SPECIALNETS"):
                in_special = True
            elif text.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special and text.startswith("- "):
                net = text.split()[1]
            elif in_special:
                found = STRIPE.search(text)
                if found:
                    layer, width, x0, y0, x1, y1 = found.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    stripes.setdefault((net, layer), []).append(
                        (int(width), int(x0), int(y0), int(x1), int(y1)))
            else:
                found = COMPONENT.search(text)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[name] = (master, int(x), int(y), orient)
    if units is None or die is None:
        sys.exit("%s: no UNITS or DIEAREA line" % path)
    return stripes, components, units, die


def centres(stripes, vertical):
    """Centre lines of straight stripes of one direction, each once."""
    lines = set()
    for width, x0, y0, x1, y1 in stripes:
        if vertical and x0 == x1 and y0 != y1:
            lines.add(x0)
        elif not vertical and y0 == y1 and x0 != x1:
            lines.add(y0)
    return sorted(lines)


def toml_points(net, layer, points, units):
    rows = ", ".join('["%s", %.3f, %.3f]' % (layer, x / units, y / units) for x, y in points)
    return "sources.%s = [%s]\n" % (net, rows)


def partition_sources(partition_def, top_def, instance):
    """Points where the top's M7 straps cross each M6 supply strap of one partition copy."""
    stripes, _, units, die = read_def(partition_def)
    top_stripes, components, top_units, _ = read_def(top_def)
    if top_units != units:
        sys.exit("the two DEFs have different units")
    if instance not in components:
        sys.exit("%s: no component %s" % (top_def, instance))
    _, origin_x, _, orient = components[instance]
    width = die[2] - die[0]
    text = ""
    for net in ("VDD", "VSS"):
        rows = centres(stripes.get((net, "M6"), []), vertical=False)
        columns = []
        for x in centres(top_stripes.get((net, "M7"), []), vertical=True):
            local = x - origin_x
            if orient in ("FN", "S"):
                local = width - local
            if 0 < local < width:
                columns.append(local)
        if not rows or not columns:
            sys.exit("no M6 straps or no M7 crossings for %s" % net)
        text += toml_points(net, "M6", [(x, y) for y in rows for x in columns], units)
    return text


def top_sources(top_def):
    """Points along the M9 straps under the bump pads, each rail's bumps 40 um apart."""
    stripes, _, units, die = read_def(top_def)
    pitch = int(BUMP_PITCH * units)
    half_pad = int(PAD_SIZE * units / 2)
    step = int(PAD_POINT_STEP * units)
    text = ""
    for index, net in enumerate(("VDD", "VSS")):
        straps = centres(stripes.get((net, "M9"), []), vertical=True)
        if not straps:
            sys.exit("no M9 straps for %s" % net)
        # Bumps sit on every other strap of their rail, and the two rails'
        # bump rows are half a pitch apart.
        columns = straps[index % 2::2]
        first_row = die[1] + pitch // 2 + index * pitch // 2
        rows = range(first_row, die[3], pitch)
        points = []
        for column in columns:
            for row in rows:
                for y in range(max(row - half_pad, die[1]), min(row + half_pad, die[3]) + 1, step):
                    points.append((column, y))
        text += toml_points(net, "M9", points, units)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--instance", default="u_pair0", help="partition copy whose M7 crossings feed the partition")
    parser.add_argument("--partition-out", required=True)
    parser.add_argument("--top-out", required=True)
    args = parser.parse_args()

    header = "# Generated by flow/scripts/power_sources.py from the final DEFs; do not edit.\n[power]\n"
    with open(args.partition_out, "w") as out:
        out.write(header + partition_sources(args.partition_def, args.top_def, args.instance))
    with open(args.top_out, "w") as out:
        out.write(header + top_sources(args.top_def))
    return 0


if __name__ == "__main__":
    sys.exit(main())
