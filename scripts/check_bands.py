#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "check_bands"

# RESERVED BANDS
# Band k covers M6 tracks 48k to 48k + 15 of the partition's grid, counted
# from its lower edge in its own frame.
BAND_PERIOD = 48
BAND_TRACKS = 16
LAYER = "M6"
VIAS_ONTO_LAYER = ("VIA56", "V5", "M5M6")


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    tracks = re.search(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER " + LAYER + r" ;", text, re.M)
    if not units or not tracks:
        raise ValueError(f"{path}: no UNITS or no TRACKS Y for {LAYER}")
    return text, int(units.group(1)), [int(value) for value in tracks.groups()]


def band_ranges(start, count, step):
    ranges = []
    for first in range(0, count, BAND_PERIOD):
        last = min(first + BAND_TRACKS - 1, count - 1)
        ranges.append((start + first * step - step // 2, start + last * step + step // 2))
    return ranges


def on_band(low, high, ranges):
    return any(low < band_high and high > band_low for band_low, band_high in ranges)


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else ""


def routed_shapes(body):
    """Yield (net, kind, y_low, y_high) for every M6 segment, via landing and patch."""
    for statement in body.split(";"):
        net = statement.split()[1] if statement.strip().startswith("-") and len(statement.split()) > 1 else None
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    index += 3
                    while index < len(tokens) and tokens[index] != ")":
                        index += 1
                    index += 1
                    continue
                if tokens[index] == "RECT":
                    closing = tokens.index(")", index)
                    values = [int(v) for v in tokens[index + 1:closing] if re.fullmatch(r"-?\d+", v)]
                    if points and layer == LAYER and len(values) == 4:
                        yield net, "patch", points[-1][1] + values[1], points[-1][1] + values[3]
                    index = closing + 1
                    continue
                if points and any(tokens[index].startswith(prefix) for prefix in VIAS_ONTO_LAYER):
                    yield net, "via", points[-1][1], points[-1][1]
                index += 1
            if layer == LAYER:
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    yield net, "wire", min(y0, y1), max(y0, y1)
                if len(points) == 1:
                    yield net, "wire", points[0][1], points[0][1]


def pin_shapes(body):
    for statement in body.split(";"):
        name = re.search(r"^\s*-\s*(\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if name and layer and placed and layer.group(1) == LAYER:
            y = int(placed.group(2))
            yield name.group(1), "pin", y + int(layer.group(3)), y + int(layer.group(5))


def check(path):
    text, units, (start, count, step) = read_def(path)
    ranges = band_ranges(start, count, step)
    hits = []
    for kind_section in ("NETS", "SPECIALNETS"):
        for net, kind, low, high in routed_shapes(section(text, kind_section)):
            if on_band(low, high, ranges):
                hits.append(f"{kind_section} {net} {kind} y {low / units:.3f} to {high / units:.3f}")
    for name, kind, low, high in pin_shapes(section(text, "PINS")):
        if on_band(low, high, ranges):
            hits.append(f"PINS {name} y {low / units:.3f} to {high / units:.3f}")
    reserved = sum(min(BAND_TRACKS, count - first) for first in range(0, count, BAND_PERIOD))
    print(f"{len(ranges)} bands, {reserved} of {count} {LAYER} tracks reserved")
    for hit in hits[:20]:
        print(f"ON BAND {hit}")
    if hits:
        print(f"FAIL {len(hits)} shapes on the reserved {LAYER} bands")
        return 1
    print(f"PASS no wire, via or pin on the reserved {LAYER} bands")
    return 0


def selftest():
    misses = 0
    for name, expected in (("good.def", 0), ("wire_on_band.def", 1), ("via_on_band.def", 1), ("no_tracks.def", 2)):
        try:
            result = check(CASES / name)
        except ValueError as error:
            print(f"cannot run: {error}")
            result = 2
        good = result == expected
        misses += not good
        print(f"{'PASS' if good else 'FAIL'} selftest {name}: exit {result}, expected {expected}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default=str(ROOT / "build" / "tiu_lane_pair" / "final.def"))
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not Path(args.def_file).is_file():
        print(f"cannot run: no file {args.def_file}")
        return 2
    try:
        return check(args.def_file)
    except ValueError as error:
        print(f"cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
