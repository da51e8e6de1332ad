#!/usr/bin/env python3

import argparse
import collections
import csv
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_order import EDGES, DefError, PinError, absolute_shapes, read_def  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")

# AGREEMENT WITH SIGN-OFF
# Release 1.1's hand-off SPEF is the layout tool's own extraction, which also
# couples the wires to the cells' own M1 and M2 pins and obstructions, while
# sign-off's extractor sees only the routed metal (10% less wire capacitance
# on the partition of r34). The two timers' delay calculations differ as well.
# Both differences grow with a path's length: the worst path of the change
# order's partition at SS, 712 ps from startpoint to endpoint, comes out
# 21.5 ps lower here, 13.9 ps from the extraction and 7.6 ps from the timer.
# So each worst slack may differ from sign-off's by 4% of its path's delay,
# and by 3 ps more for the clock skew that even the shortest path sees.
# Levels whose SPEF is sign-off's own extraction are held closer, by --share
# and --floor-ps.
AGREEMENT_FLOOR_NS = 0.003
AGREEMENT_SHARE = 0.04

# Two more allowances are measured in the timing session. The stand-alone SDC
# keeps the reference pin that the SS session chose, while sign-off picks the
# register nearest the mean again at every corner, on its own extraction, so
# a port path may move by the distance between the arrival at the SDC's
# reference pin here and sign-off's mean arrival. The layout tool also times
# the capture at an output port from the reference pin's early arrival for
# setup and its late one for hold, the opposite of sign-off's timer, so a
# worst path to an output may come out lower by up to that pin's window from
# early to late arrival.

VIEW_SUFFIXES = [".gds", ".lef", ".v"] + [f"_{corner}.lib" for corner in CORNERS] + \
                [f"_{corner}.spef" for corner in CORNERS] + [f"_{mode}.sdc" for mode in MODES]
CSV_HEADER = ["pin", "direction", "edge", "layer", "x_um", "y_um", "order"]


class Unreadable(Exception):
    pass


class Results:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def item(self, good, name, text):
        self.failures += not good
        self.lines.append(f"{'PASS' if good else 'FAIL'} {name}: {text}")

    def fail(self, name, text):
        self.item(False, name, text)


# LEF
def lef_tokens(path):
    tokens = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            tokens.append((word, number))
    return tokens


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.at = 0

    def next(self):
        if self.at >= len(self.tokens):
            raise Unreadable(f"{self.path}: ends inside a statement")
        word, _ = self.tokens[self.at]
        self.at += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def line(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else "end"

    def unparsed(self, word):
        raise Unreadable(f"{self.path}: cannot read '{word}' at line {self.line()}")

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            raise Unreadable(f"{self.path}: '{word}' at line {self.line()} is not a number") from None


def read_lef(path):
    reader = LefReader(path)
    lef = {"units": None, "macros": {}}
    while reader.at < len(reader.tokens):
        line = reader.line()
        word = reader.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            reader.statement()
        elif word == "UNITS":
            while (word := reader.next()) != "END":
                words = reader.statement()
                if word != "DATABASE" or len(words) != 2 or words[0] != "MICRONS":
                    reader.unparsed(word)
                lef["units"] = int(reader.number(words[1]))
            if reader.next() != "UNITS":
                reader.unparsed("END")
        elif word == "MACRO":
            name = reader.next()
            lef["macros"][name] = read_macro(reader, name)
        elif word == "END" and reader.next() == "LIBRARY":
            continue
        else:
            raise Unreadable(f"{path}: cannot read '{word}' at line {line}")
    if lef["units"] is None:
        raise Unreadable(f"{path}: no UNITS section")
    return lef


def read_macro(reader, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    while True:
        word = reader.next()
        if word in ("CLASS", "SYMMETRY", "SITE", "FOREIGN"):
            reader.statement()
        elif word == "ORIGIN":
            words = reader.statement()
            macro["origin"] = (reader.number(words[0]), reader.number(words[1]))
        elif word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.unparsed("SIZE")
            macro["size"] = (reader.number(words[0]), reader.number(words[2]))
        elif word == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                raise Unreadable(f"{reader.path}: pin {pin} is given twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif word == "OBS":
            read_shapes(reader)
        elif word == "END":
            if reader.next() != name:
                reader.unparsed("END")
            if macro["size"] is None:
                raise Unreadable(f"{reader.path}: macro {name} has no SIZE")
            return macro
        else:
            reader.unparsed(word)


def read_pin(reader, name):
    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
    while True:
        word = reader.next()
        if word == "DIRECTION":
            pin["direction"] = reader.statement()[0]
        elif word == "USE":
            pin["use"] = reader.statement()[0]
        elif word == "SHAPE":
            reader.statement()
        elif word == "PORT":
            pin["shapes"].extend(read_shapes(reader))
        elif word == "END":
            if reader.next() != name:
                reader.unparsed("END")
            return pin
        else:
            reader.unparsed(word)


def read_shapes(reader):
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "LAYER":
            layer = reader.statement()[0]
        elif word == "RECT":
            words = reader.statement()
            if layer is None or len(words) != 4:
                reader.unparsed("RECT")
            x0, y0, x1, y1 = (reader.number(value) for value in words)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word == "CLASS":
            reader.statement()
        elif word == "END":
            return shapes
        else:
            reader.unparsed(word)


# VIEWS
def check_views(results, views, design):
    missing = []
    for suffix in VIEW_SUFFIXES:
        path = views / f"{design}{suffix}"
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(path.name)
    for name in ("pins.csv", "pins_summary.txt"):
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(name)
    results.item(not missing, "views", f"missing or empty: {', '.join(missing)}" if missing
                 else f"{len(VIEW_SUFFIXES) + 2} files in {views}")
    if missing:
        return

    # Each view names this level's design, and each Liberty view its corner.
    problems = []
    with open(views / f"{design}.gds", "rb") as gds:
        if gds.read(4) != b"\x00\x06\x00\x02":
            problems.append(f"{design}.gds does not begin with a GDS header")
    if not re.search(rf"^\s*module\s+{re.escape(design)}\s*\(", (views / f"{design}.v").read_text(), re.M):
        problems.append(f"{design}.v holds no module {design}")
    for corner in CORNERS:
        text = (views / f"{design}_{corner}.lib").read_text()
        library = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
        if not library or library.group(1) != f"{design}_{corner}":
            problems.append(f"{design}_{corner}.lib is library {library.group(1) if library else 'none'}")
        if not re.search(rf'^\s*cell\s*\(\s*"?{re.escape(design)}"?\s*\)', text, re.M):
            problems.append(f"{design}_{corner}.lib has no cell {design}")
        with open(views / f"{design}_{corner}.spef") as spef:
            head = spef.read(4096)
        if not re.search(rf'^\*DESIGN\s+"{re.escape(design)}"', head, re.M):
            problems.append(f"{design}_{corner}.spef is not of design {design}")
    for mode in MODES:
        for number, line in enumerate((views / f"{design}_{mode}.sdc").read_text().splitlines(), 1):
            if re.match(r"^\s*source\b", line) or "/opt/" in line or "signoff" in line:
                problems.append(f"{design}_{mode}.sdc line {number} reads another file: {line.strip()[:60]}")
    results.item(not problems, "view content", "; ".join(problems[:5]) if problems
                 else "GDS header, module, Liberty library and cell, SPEF design, stand-alone SDC")


# PINS
def check_lef_against_def(results, lef, design, def_file):
    macro = lef["macros"].get(design)
    if macro is None:
        results.fail("lef", f"no macro {design} (macros: {', '.join(lef['macros']) or 'none'})")
        return None
    units, die, def_pins = read_def(def_file)
    problems = []
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    if abs(macro["size"][0] - width) > 0.5 / units or abs(macro["size"][1] - height) > 0.5 / units:
        problems.append(f"SIZE {macro['size'][0]} BY {macro['size'][1]} against the die's {width} by {height}")
    if any(abs(value) > 0.5 / units for value in macro["origin"]):
        problems.append(f"ORIGIN {macro['origin']} is not 0 0")

    # Shapes in whole database units from the die's lower left corner.
    def lef_shapes(pin):
        return collections.Counter((layer, *(round(value * units) for value in box))
                                   for layer, *box in pin["shapes"])

    def def_shapes(pin):
        return collections.Counter((layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
                                   for layer, x0, y0, x1, y1 in absolute_shapes(pin))

    by_name = {}
    for pin in def_pins:
        by_name.setdefault(pin["name"], []).append(pin)
    only_def = sorted(set(by_name) - set(macro["pins"]))
    only_lef = sorted(set(macro["pins"]) - set(by_name))
    if only_def:
        problems.append(f"{len(only_def)} DEF pins not in the LEF ({', '.join(only_def[:4])})")
    if only_lef:
        problems.append(f"{len(only_lef)} LEF pins not in the DEF ({', '.join(only_lef[:4])})")
    moved = []
    for name in sorted(set(by_name) & set(macro["pins"])):
        lef_pin = macro["pins"][name]
        merged = {"name": name, "ports": [port for pin in by_name[name] for port in pin["ports"]]}
        direction = by_name[name][0]["direction"]
        use = by_name[name][0]["use"]
        if lef_pin["direction"] != direction:
            problems.append(f"{name} is {lef_pin['direction']} in the LEF and {direction} in the DEF")
        if lef_pin["use"] != use:
            problems.append(f"{name} is USE {lef_pin['use']} in the LEF and {use} in the DEF")
        if lef_shapes(lef_pin) != def_shapes(merged):
            moved.append(name)
    if moved:
        problems.append(f"{len(moved)} pins whose LEF shapes differ from the DEF ({', '.join(moved[:4])})")
    signals = sum(pin["use"] not in ("POWER", "GROUND") for pin in macro["pins"].values())
    results.item(not problems, "lef against def", "; ".join(problems[:6]) if problems else
                 f"{len(macro['pins'])} pins ({signals} signal) with the DEF's names, directions, uses, "
                 f"layers and shapes, size {width:g} by {height:g} um")
    return macro, die, units


def pin_edge(shapes, size):
    edges = set()
    for _, x0, y0, x1, y1 in shapes:
        if x0 <= 0:
            edges.add("west")
        if x1 >= size[0]:
            edges.add("east")
        if y0 <= 0:
            edges.add("south")
        if y1 >= size[1]:
            edges.add("north")
    return edges


def check_pin_order(results, pins_csv, macro, die, units):
    problems = []
    with open(pins_csv, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != CSV_HEADER:
        raise Unreadable(f"{pins_csv}: the header is not {','.join(CSV_HEADER)}")
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    seen = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(CSV_HEADER):
            raise Unreadable(f"{pins_csv}: line {number} has {len(row)} fields")
        name, direction, edge, layer, x_text, y_text, order_text = row
        try:
            x, y, order = float(x_text), float(y_text), int(order_text)
        except ValueError:
            raise Unreadable(f"{pins_csv}: line {number} has a field that is not a number") from None
        if name in seen:
            problems.append(f"{name} is listed twice")
            continue
        seen[name] = (edge, x, y, order)
        pin = signals.get(name)
        if pin is None:
            problems.append(f"{name} is no signal pin of the LEF")
            continue
        if direction != pin["direction"].lower():
            problems.append(f"{name} is {direction} here and {pin['direction']} in the LEF")
        layers = "+".join(sorted({shape[0] for shape in pin["shapes"]}))
        if layer != layers:
            problems.append(f"{name} is on {layer} here and on {layers} in the LEF")
        centre_x = (min(s[1] for s in pin["shapes"]) + max(s[3] for s in pin["shapes"])) / 2 + die[0] / units
        centre_y = (min(s[2] for s in pin["shapes"]) + max(s[4] for s in pin["shapes"])) / 2 + die[1] / units
        if abs(centre_x - x) > 0.001 or abs(centre_y - y) > 0.001:
            problems.append(f"{name} is at ({x}, {y}) here and ({centre_x:.4f}, {centre_y:.4f}) in the LEF")
        edges = pin_edge(pin["shapes"], macro["size"])
        if edges != {edge}:
            problems.append(f"{name} is on the {edge} edge here and touches {', '.join(sorted(edges)) or 'none'} "
                            f"in the LEF")
    absent = sorted(set(signals) - set(seen))
    if absent:
        problems.append(f"{len(absent)} LEF signal pins are not listed ({', '.join(absent[:4])})")

    # Order runs along each edge by position, ties by name.
    for edge in EDGES:
        along = [(x if edge in ("south", "north") else y, name, order)
                 for name, (pin_side, x, y, order) in seen.items() if pin_side == edge]
        expected = [name for _, name, _ in sorted(along)]
        listed = [name for _, name, _ in sorted(along, key=lambda item: item[2])]
        orders = sorted(order for _, _, order in along)
        if listed != expected or orders != list(range(1, len(along) + 1)):
            problems.append(f"the order along the {edge} edge does not follow the positions")
    results.item(not problems, "pin order against lef", "; ".join(problems[:6]) if problems else
                 f"{len(seen)} pins with the LEF's directions, layers, centres and edges, in order")


# TIMING
def read_timing(path):
    if not Path(path).is_file():
        raise Unreadable(f"no timing result {path}")
    result = {"references": []}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            if ended:
                raise ValueError
            if words and words[0] in ("setup", "hold") and len(words) == 6 and words[2] in ("output", "register"):
                result[words[0]] = (float(words[1]), words[2], float(words[3]), words[4], words[5])
            elif words and words[0] == "annotation" and len(words) == 4:
                result["annotation"] = tuple(int(word) for word in words[1:])
            elif words and words[0] == "reference" and len(words) == 6:
                result["references"].append((words[1], words[2], *(float(word) for word in words[3:])))
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}: cannot read line {number} '{line[:60]}'") from None
    for key in ("setup", "hold", "annotation"):
        if key not in result:
            raise Unreadable(f"{path}: no {key} line")
    if not ended:
        raise Unreadable(f"{path}: incomplete, no end line")
    if not result["references"]:
        raise Unreadable(f"{path}: the constraints name no reference pin")
    return result


def read_report(path, level, def_file):
    if not Path(path).is_file():
        raise Unreadable(f"no sign-off report {path}")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}") from None
    if report.get("name") != level:
        raise Unreadable(f"{path} is the report of {report.get('name')}, not of {level}")
    for section in ("inputs", "figures", "checks"):
        if not isinstance(report.get(section), dict):
            raise Unreadable(f"{path} has no {section} section")
    if "slack" not in report["checks"]:
        raise Unreadable(f"{path} has no slack check")
    wanted = os.path.realpath(def_file)
    judged = [digest for name, digest in report["inputs"].items() if os.path.realpath(name) == wanted]
    if not judged:
        raise Unreadable(f"{path} does not list {def_file} among its inputs")
    return report, judged[0]


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise Unreadable(f"sign-off's report has no figure {name}")
    return float(value)


def check_timing(results, report, timing_dir, share, floor):
    for mode in MODES:
        for corner in CORNERS:
            run = f"{mode} {corner}"
            try:
                ours = read_timing(Path(timing_dir) / f"timing_{mode}_{corner}.txt")
                offset = 0.0
                window = 0.0
                for clock, pin, mean, early, late in ours["references"]:
                    arrival = figure(report, f"clock_arrival_{clock}_{mode}_{corner}_ns")
                    offset = max(offset, abs(mean - arrival))
                    window = max(window, late - early)
                loaded, _, partial = ours["annotation"]
                results.item(loaded == 0 and partial == 0, f"parasitics {run}",
                             f"{loaded} loaded drivers without parasitics, {partial} partly without")
                for side in ("setup", "hold"):
                    theirs = figure(report, f"{side}_slack_{mode}_{corner}_ns")
                    slack, kind, delay, start, end = ours[side]
                    allowance = floor + share * delay
                    low = theirs - allowance - offset - (window if kind == "output" else 0.0)
                    high = theirs + allowance + offset
                    results.item(low <= slack <= high, f"{side} {run}",
                                 f"{slack * 1000:+.1f} ps here, {theirs * 1000:+.1f} ps at sign-off, "
                                 f"difference {(slack - theirs) * 1000:+.1f} ps within {(low - theirs) * 1000:+.1f} "
                                 f"to {(high - theirs) * 1000:+.1f} ({kind} path of {delay * 1000:.0f} ps, "
                                 f"{start} to {end})")
            except Unreadable as error:
                results.fail(f"timing {run}", str(error))


# LEVEL
def check_level(level, design, views, def_file, report_file, timing_dir,
                share=AGREEMENT_SHARE, floor=AGREEMENT_FLOOR_NS):
    results = Results()
    views = Path(views)
    check_views(results, views, design)

    try:
        report, digest = read_report(report_file, level, def_file)
        if not Path(def_file).is_file():
            raise Unreadable(f"no DEF {def_file}")
        actual = hashlib.sha256(Path(def_file).read_bytes()).hexdigest()
        same = actual == digest
        results.item(same, "same layout", f"sign-off judged {def_file} at sha256 {digest[:12]}, "
                     f"the file is {actual[:12]}")
        check_timing(results, report, timing_dir, share, floor)
    except Unreadable as error:
        results.fail("sign-off report", str(error))

    lef_file = views / f"{design}.lef"
    try:
        if not lef_file.is_file():
            raise Unreadable(f"no LEF {lef_file}")
        lef = read_lef(lef_file)
        found = check_lef_against_def(results, lef, design, def_file)
        if found:
            pins_csv = views / "pins.csv"
            if not pins_csv.is_file():
                raise Unreadable(f"no pin order {pins_csv}")
            check_pin_order(results, pins_csv, *found)
    except (Unreadable, DefError, PinError, OSError) as error:
        results.fail("pins", str(error))

    verdict = "FAIL" if results.failures else "PASS"
    results.lines.append(f"HANDOFF {level}: {verdict}, {len(results.lines)} items, {results.failures} failed")
    return results


# SELF TEST
# A good small level, then one bad input at a time, each of which must fail
# with its own message.
def build_case(cases, timing, work):
    level = Path(work)
    if level.exists():
        shutil.rmtree(level)
    views = level / "views"
    views.mkdir(parents=True)
    shutil.copy(cases / "block.gds", views / "block.gds")
    shutil.copy(cases / "block.lef", views / "block.lef")
    shutil.copy(cases / "block.v", views / "block.v")
    for corner in CORNERS:
        shutil.copy(cases / f"block_{corner}.lib", views / f"block_{corner}.lib")
        shutil.copy(cases / "block.spef", views / f"block_{corner}.spef")
    for mode in MODES:
        shutil.copy(cases / f"block_{mode}.sdc", views / f"block_{mode}.sdc")
    shutil.copy(cases / "pins.csv", views / "pins.csv")
    shutil.copy(cases / "pins_summary.txt", views / "pins_summary.txt")
    shutil.copytree(timing, level / "timing")
    shutil.copy(cases / "report.json", level / "report.json")
    return level


def run_case(cases, level):
    return check_level("block", "block", level / "views", cases / "block.def", level / "report.json",
                       level / "timing")


def selftest(cases, timing, unannotated, work):
    cases = Path(cases)
    work = Path(work)
    bad_cases = [
        ("a setup slack 30 ps above sign-off's", "report.json", "report_low_setup.json",
         "FAIL setup func SS"),
        ("a figure missing from sign-off's report", "report.json", "report_no_hold.json",
         "no figure hold_slack_shift_FF_ns"),
        ("sign-off's report of another layout", "report.json", "report_other_def.json", "FAIL same layout"),
        ("a timing result with a line it cannot read", "timing/timing_func_SS.txt", "timing_extra_line.txt",
         "cannot read line"),
        ("a timing result missing", "timing/timing_shift_TT.txt", None, "no timing result"),
        ("a loaded net without parasitics", "timing", unannotated, "FAIL parasitics func SS"),
        ("a LEF pin moved", "views/block.lef", "block_moved_pin.lef", "LEF shapes differ from the DEF"),
        ("a LEF pin of the wrong direction", "views/block.lef", "block_wrong_direction.lef",
         "is OUTPUT in the LEF and INPUT in the DEF"),
        ("a LEF statement the check cannot read", "views/block.lef", "block_unknown_statement.lef",
         "cannot read 'PROPERTY'"),
        ("a pin order on another layer", "views/pins.csv", "pins_wrong_layer.csv", "is on M6 here"),
        ("a Liberty view of another corner", "views/block_SS.lib", "block_FF.lib", "block_SS.lib is library block_FF"),
        ("an SDC that sources another file", "views/block_func.sdc", "block_sources.sdc", "reads another file"),
        ("a Liberty view missing", "views/block_TT.lib", None, "missing or empty: block_TT.lib"),
        ("a GDS that is no GDS", "views/block.gds", "block_text.gds", "does not begin with a GDS header"),
    ]
    misses = 0
    good = run_case(cases, build_case(cases, timing, work / "good"))
    print("\n".join(good.lines))
    if good.failures:
        misses += 1
        print("FAIL selftest: the good level does not pass")
    else:
        print("PASS selftest: the good level passes")
    for number, (title, target, source, expected) in enumerate(bad_cases, 1):
        level = build_case(cases, timing, work / f"bad_{number}")
        path = level / target
        if path.is_dir():
            shutil.rmtree(path)
        elif path.exists():
            path.unlink()
        if source is not None:
            source = Path(source)
            if (cases / source).exists():
                source = cases / source
            if source.is_dir():
                shutil.copytree(source, path)
            else:
                shutil.copy(source, path)
        results = run_case(cases, level)
        text = "\n".join(results.lines)
        caught = results.failures > 0 and expected in text
        misses += not caught
        print(f"{'PASS' if caught else 'FAIL'} selftest {title}: "
              f"{results.failures} items failed{'' if caught else ', expected: ' + expected}")
        if caught:
            print("  " + next(line for line in results.lines if expected in line))
        else:
            print(text)
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="?")
    parser.add_argument("--design")
    parser.add_argument("--views")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--report")
    parser.add_argument("--timing")
    parser.add_argument("--summary")
    parser.add_argument("--share", type=float, default=AGREEMENT_SHARE)
    parser.add_argument("--floor-ps", type=float, default=AGREEMENT_FLOOR_NS * 1000)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--cases")
    parser.add_argument("--unannotated")
    parser.add_argument("--work")
    args = parser.parse_args()
    if args.selftest:
        if not (args.cases and args.timing and args.unannotated and args.work):
            parser.error("--selftest needs --cases, --timing, --unannotated and --work")
        return selftest(args.cases, args.timing, args.unannotated, args.work)
    for name in ("level", "design", "views", "def_file", "report", "timing"):
        if not getattr(args, name):
            parser.error(f"name the {name.replace('_file', '')}")
    results = check_level(args.level, args.design, args.views, args.def_file, args.report, args.timing,
                          args.share, args.floor_ps / 1000)
    text = "\n".join(results.lines) + "\n"
    print(text, end="")
    if args.summary:
        Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(args.summary).write_text(text)
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
