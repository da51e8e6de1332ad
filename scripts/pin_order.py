#!/usr/bin/env python3

import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "pin_order"

EDGES = ("west", "south", "east", "north")

# Pin shapes are given relative to the pin's location, turned by its
# orientation as DEF defines it.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


class PinError(Exception):
    pass


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    pins = re.search(r"^\s*PINS (\d+) ;(.*?)^\s*END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise DefError(f"{path}: no UNITS, DIEAREA or PINS section")
    corners = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    box = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
    statements = [part.strip() for part in pins.group(2).split(";") if part.strip()]
    if len(statements) != int(pins.group(1)):
        raise DefError(f"{path}: PINS says {pins.group(1)} pins, {len(statements)} found")
    return int(units.group(1)), box, [parse_pin(statement, path) for statement in statements]


def parse_pin(statement, path):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{path}: cannot read pin statement '{statement[:60]}'")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif word == "USE":
            pin["use"] = tokens[index + 1]
        elif word == "PORT" or (word in ("LAYER", "POLYGON") and port is None):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if word == "PORT":
                index += 1
                continue
        if word in ("LAYER", "POLYGON"):
            layer = tokens[index + 1]
            numbers = []
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                if re.fullmatch(r"-?\d+", tokens[index]):
                    numbers.append(int(tokens[index]))
                index += 1
            # MASK, SPACING and DESIGNRULEWIDTH carry one number before the points.
            if len(numbers) % 2:
                numbers = numbers[1:]
            if len(numbers) < 4:
                raise DefError(f"{path}: pin {pin['name']} has a shape without points")
            port["shapes"].append((layer, list(zip(numbers[0::2], numbers[1::2]))))
            continue
        if word in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise DefError(f"{path}: pin {pin['name']} is placed before any shape")
            x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            if orientation not in ORIENTATIONS:
                raise DefError(f"{path}: pin {pin['name']} has orientation {orientation}")
            port["place"] = (x, y, orientation)
            index += 6
            continue
        index += 1
    return pin


def absolute_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise PinError(f"pin {pin['name']} has a port that is not placed")
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, points in port["shapes"]:
            moved = [turn(px, py) for px, py in points]
            xs = [x + px for px, _ in moved]
            ys = [y + py for _, py in moved]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not shapes:
        raise PinError(f"pin {pin['name']} has no shape")
    return shapes


def touched_edges(shape, die):
    _, x0, y0, x1, y1 = shape
    edges = set()
    if x0 <= die[0]:
        edges.add("west")
    if x1 >= die[2]:
        edges.add("east")
    if y0 <= die[1]:
        edges.add("south")
    if y1 >= die[3]:
        edges.add("north")
    return edges


def place_pins(pins, die, units):
    rows = []
    supplies = []
    for pin in pins:
        shapes = absolute_shapes(pin)
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((pin["name"], sorted({layer for layer, *_ in shapes}), len(shapes)))
            continue
        edges = set()
        for shape in shapes:
            found = touched_edges(shape, die)
            if not found:
                raise PinError(f"pin {pin['name']} has a shape on {shape[0]} that reaches no edge of the die")
            edges |= found
        if len(edges) != 1:
            raise PinError(f"pin {pin['name']} touches {', '.join(sorted(edges))}, so it has no single edge")
        edge = edges.pop()
        layers = sorted({layer for layer, *_ in shapes})
        x = (min(s[1] for s in shapes) + max(s[3] for s in shapes)) / 2 / units
        y = (min(s[2] for s in shapes) + max(s[4] for s in shapes)) / 2 / units
        rows.append({
            "pin": pin["name"],
            "direction": pin["direction"].lower(),
            "edge": edge,
            "layer": "+".join(layers),
            "x_um": x,
            "y_um": y,
            "position_um": x if edge in ("south", "north") else y,
        })

    # Order along each edge runs west to east on the south and north edges
    # and south to north on the west and east edges.
    for edge in EDGES:
        along = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row["position_um"], row["pin"]))
        for order, row in enumerate(along, 1):
            row["order"] = order
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))
    return rows, supplies


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def summary_lines(path, units, die, rows, supplies):
    digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines = [f"layout {path} (sha256 {digest}), die {width:.3f} x {height:.3f} um", ""]
    lines.append(f"{'edge':<6} {'pins':>5} {'in':>5} {'out':>5} {'from um':>9} {'to um':>9} {'span um':>8}  layers")
    for edge in EDGES:
        along = [row for row in rows if row["edge"] == edge]
        if not along:
            lines.append(f"{edge:<6} {0:>5}")
            continue
        low = min(row["position_um"] for row in along)
        high = max(row["position_um"] for row in along)
        layers = {}
        for row in along:
            layers[row["layer"]] = layers.get(row["layer"], 0) + 1
        inputs = sum(row["direction"] == "input" for row in along)
        outputs = sum(row["direction"] == "output" for row in along)
        layer_text = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        lines.append(f"{edge:<6} {len(along):>5} {inputs:>5} {outputs:>5} {low:>9.3f} {high:>9.3f} "
                     f"{high - low:>8.3f}  {layer_text}")
    lines.append(f"total  {len(rows):>5}")
    lines.append("")

    lines.append(f"{'bus':<16} {'edge':<6} {'pins':>5} {'from um':>9} {'to um':>9}  layers")
    buses = {}
    for row in rows:
        buses.setdefault((row["edge"], bus_name(row["pin"])), []).append(row)
    for (edge, bus), members in sorted(buses.items(), key=lambda item: (EDGES.index(item[0][0]),
                                                                        min(r["position_um"] for r in item[1]))):
        low = min(row["position_um"] for row in members)
        high = max(row["position_um"] for row in members)
        layers = ", ".join(sorted({row["layer"] for row in members}))
        lines.append(f"{bus:<16} {edge:<6} {len(members):>5} {low:>9.3f} {high:>9.3f}  {layers}")
    lines.append("")

    for name, layers, count in supplies:
        lines.append(f"supply {name}: {count} shapes on {', '.join(layers)}")
    return lines


def write_tables(def_file, csv_file, summary_file):
    units, die, pins = read_def(def_file)
    rows, supplies = place_pins(pins, die, units)
    if not rows:
        raise PinError(f"{def_file}: no signal pins")
    if csv_file:
        Path(csv_file).parent.mkdir(parents=True, exist_ok=True)
        with open(csv_file, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um", "order"])
            for row in rows:
                writer.writerow([row["pin"], row["direction"], row["edge"], row["layer"],
                                 f"{row['x_um']:.3f}", f"{row['y_um']:.3f}", row["order"]])
    lines = summary_lines(def_file, units, die, rows, supplies)
    if summary_file:
        Path(summary_file).parent.mkdir(parents=True, exist_ok=True)
        Path(summary_file).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def run(def_file, csv_file=None, summary_file=None):
    if not Path(def_file).is_file():
        print(f"cannot run: no file {def_file}")
        return 2
    try:
        return write_tables(def_file, csv_file, summary_file)
    except DefError as error:
        print(f"cannot run: {error}")
        return 2
    except PinError as error:
        print(f"FAIL: {error}")
        return 1


def selftest():
    misses = 0
    for name, expected in (("good.def", 0), ("off_edge.def", 1), ("corner.def", 1), ("no_pins.def", 2)):
        result = run(CASES / name)
        good = result == expected
        misses += not good
        print(f"{'PASS' if good else 'FAIL'} selftest {name}: exit {result}, expected {expected}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--csv")
    parser.add_argument("--summary")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.def_file:
        parser.error("name a DEF file")
    return run(args.def_file, args.csv, args.summary)


if __name__ == "__main__":
    sys.exit(main())
