#!/usr/bin/env python3
import argparse
import contextlib
import io
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "checks"
PARTITION = "tiu_lane_pair"
BANK = "fakeram_256x64"

# Fill and decap cells go in after placement to fill what is left, so they are
# not part of the utilization.
SPACER = re.compile(r"^(FILLER|DECAP)")


# LEF
@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = masters[words[1]] = Master(words[1])
            elif master is None:
                continue
            elif words[0] == "END" and words[1:2] == [master.name]:
                master = None
            elif words[0] == "CLASS" and not master.kind:
                master.kind = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                master.width, master.height = float(words[1]), float(words[3])
    return masters


# DEF
@dataclass
class Component:
    name: str
    master: str
    x: float = None
    y: float = None
    orient: str = "N"


@dataclass
class Design:
    name: str = ""
    units: float = 1000.0
    die: tuple = None
    components: list = field(default_factory=list)


SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS",
            "FILLS", "SCANCHAINS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "SLOTS")


def def_statements(path):
    """Statements of a DEF file as (section, words), comments dropped."""
    section = None
    statement = []
    with open(path, errors="replace") as stream:
        for line in stream:
            if "#" in line:
                line = line.split("#", 1)[0]
            words = line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                if section is None and statement and statement[0] in SECTIONS:
                    section = statement[0]
                elif section is None:
                    yield None, statement
                else:
                    yield section, statement
                statement = []
                continue
            if section is not None and statement == ["END", section]:
                section = None
                statement = []
            elif statement == ["END", "DESIGN"]:
                return


def read_def(path):
    design = Design()
    for section, words in def_statements(path):
        if section is None:
            header(design, words)
        elif section == "COMPONENTS" and words[0] == "-":
            design.components.append(component(design, words))
    if design.die is None:
        raise ValueError(f"{path}: no DIEAREA, not a DEF")
    return design


def points(words):
    return [(float(words[i + 1]), float(words[i + 2]))
            for i in range(len(words) - 3) if words[i] == "(" and words[i + 3] == ")"]


def header(design, words):
    units = design.units
    if words[0] == "DESIGN" and len(words) > 1:
        design.name = words[1]
    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        design.units = float(words[3])
    elif words[0] == "DIEAREA":
        corners = points(words)
        xs = [x / units for x, _ in corners]
        ys = [y / units for _, y in corners]
        design.die = (min(xs), min(ys), max(xs), max(ys))


def component(design, words):
    part = Component(words[1], words[2])
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            part.x = float(words[at + 2]) / design.units
            part.y = float(words[at + 3]) / design.units
            part.orient = words[at + 5]
    return part


# AREAS
def box_of(part, master):
    if part.orient in ("E", "W", "FE", "FW"):
        return (part.x, part.y, part.x + master.height, part.y + master.width)
    return (part.x, part.y, part.x + master.width, part.y + master.height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# The partition's range is the one that the floorplan targets check holds the
# flow to, so that both checks use one figure.
def partition_range():
    sys.path.insert(0, str(ROOT / "scripts"))
    from check_targets import UTILIZATION_RANGE
    return UTILIZATION_RANGE


# REGIONS
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def bank_regions(design, masters, settings):
    """Each lane's pin channel and the mouth below it, found from the banks as
    the floorplan placed them, with the floorplan's own margins and limits."""
    needed = ("mouth_depth", "mouth_margin", "channel_max_density", "mouth_max_density")
    missing = [name for name in needed if name not in settings]
    if missing:
        raise ValueError(f"floorplan settings lack {', '.join(missing)}")
    depth = float(settings["mouth_depth"])
    margin = float(settings["mouth_margin"])
    banks = sorted((c for c in design.components if c.master == BANK), key=lambda c: c.x)
    if not banks or len(banks) % 2:
        raise ValueError(f"{len(banks)} {BANK} found, expected two a lane")
    regions = []
    for lane in range(len(banks) // 2):
        west, east = banks[2 * lane], banks[2 * lane + 1]
        west_box = box_of(west, masters[BANK])
        east_box = box_of(east, masters[BANK])
        bottom = min(west_box[1], east_box[1])
        top = max(west_box[3], east_box[3])
        channel = (west_box[2], bottom, east_box[0], top)
        if channel[2] <= channel[0]:
            raise ValueError(f"banks {west.name} and {east.name} leave no channel")
        mouth = (channel[0] - margin, bottom - depth, channel[2] + margin, bottom)
        regions.append((f"channel{lane}", channel, float(settings["channel_max_density"])))
        regions.append((f"mouth{lane}", mouth, float(settings["mouth_max_density"])))
    return regions


# REPORT
def measure(def_path, lef_paths, settings_path=None, extra_regions=(), utilization_range=None):
    """Lines of the report and the list of failures."""
    lines, failures = [], []
    masters = read_lefs(lef_paths)
    design = read_def(def_path)
    if not design.components:
        raise ValueError(f"{def_path}: no components")
    unknown = sorted({c.master for c in design.components if c.master not in masters})
    if unknown:
        raise ValueError(f"masters with no LEF: {', '.join(unknown[:5])}")
    unplaced = [c.name for c in design.components if c.x is None]
    if unplaced:
        raise ValueError(f"{len(unplaced)} components unplaced, first {unplaced[0]}")

    if utilization_range is None and design.name == PARTITION:
        utilization_range = partition_range()

    # Both floorplans make the core the whole die, and a DEF keeps no core box.
    core = design.die
    cells = macros = 0.0
    cell_count = spacers = 0
    cell_boxes = []
    for part in design.components:
        master = masters[part.master]
        if SPACER.match(part.master):
            spacers += 1
            continue
        if master.is_block:
            macros += master.width * master.height
        else:
            cells += master.width * master.height
            cell_count += 1
            cell_boxes.append(box_of(part, master))
    utilization = 100.0 * (cells + macros) / area(core)
    lines.append(f"design {design.name}")
    lines.append(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {area(core):.1f} um2")
    lines.append(f"standard cells {cell_count}, {cells:.1f} um2 ({spacers} fill and decap cells left out)")
    lines.append(f"macros {macros:.1f} um2")
    verdict = ""
    if utilization_range is not None:
        low, high = utilization_range
        inside = low <= utilization <= high
        verdict = f", range {low:g} to {high:g}%: {'pass' if inside else 'FAIL'}"
        if not inside:
            failures.append(f"utilization {utilization:.1f}% outside {low:g} to {high:g}%")
    lines.append(f"utilization {utilization:.1f}%{verdict}")

    regions = list(extra_regions)
    if settings_path is not None:
        regions = bank_regions(design, masters, read_settings(settings_path)) + regions
    for name, box, limit in regions:
        used = sum(overlap(box, cell) for cell in cell_boxes)
        density = 100.0 * used / area(box)
        good = density <= limit
        lines.append(f"density {name:<9} {density:5.1f}% over {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um "
                     f"at ({box[0]:.2f}, {box[1]:.2f}), limit {limit:g}%: {'pass' if good else 'FAIL'}")
        if not good:
            failures.append(f"{name} density {density:.1f}% over {limit:g}%")
    return lines, failures


def run(args):
    try:
        regions = [(name, tuple(float(v) for v in box), float(limit)) for name, *box, limit in args.region]
        lines, failures = measure(args.def_file, args.lef, args.settings, regions, args.range)
    except (OSError, ValueError, KeyError, IndexError, ImportError) as error:
        print(f"utilization: cannot measure: {error}")
        return 1
    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines + failures) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    print("utilization: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# SELF TEST
def run_cases(cases, run_case):
    """Each case gives its arguments, the exit it must end with and a piece of
    the output that shows why, so that a crash never passes for a detection."""
    misses = 0
    for label, argv, expected, reason in cases:
        print(f"--- {label}")
        buffer = io.StringIO()
        with contextlib.redirect_stdout(buffer):
            status = run_case(argv)
        print(buffer.getvalue(), end="")
        good = status == expected and reason in buffer.getvalue()
        misses += not good
        print(f"{'PASS' if good else 'FAIL'} selftest {label}: exit {status}, expected {expected} with '{reason}'")
    print(f"{len(cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


def selftest():
    lef = str(CASES / "cells.lef")
    settings = str(CASES / "floorplan_settings.tcl")
    good = str(CASES / "util_good.def")
    cases = [
        ("good partition", [good, "--lef", lef, "--settings", settings, "--range", "50", "70"], 0,
         "utilization: PASS"),
        ("crowded channel", [str(CASES / "util_channel_full.def"), "--lef", lef, "--settings", settings,
                             "--range", "50", "70"], 1, "FAIL channel0 density 46.3% over 40%"),
        ("partition under its range", [good, "--lef", lef], 1, "FAIL utilization 56.9% outside 57 to 67%"),
        ("command-line region", [good, "--lef", lef, "--range", "50", "70",
                                 "--region", "corner", "0", "0", "10", "10", "90"], 1, "FAIL corner density"),
        ("unknown master", [str(CASES / "util_unknown.def"), "--lef", lef], 1, "masters with no LEF"),
        ("missing file", [str(CASES / "no_such.def"), "--lef", lef], 1, "No such file"),
    ]
    return run_cases(cases, lambda argv: run(parser().parse_args(argv)))


def parser():
    options = argparse.ArgumentParser(description="Utilization of a placed level and density of named regions.")
    options.add_argument("def_file", nargs="?", help="placed or routed DEF")
    options.add_argument("--lef", nargs="+", action="extend", default=[], help="technology-free cell, macro and block LEFs")
    options.add_argument("--settings", help="floorplan settings of the partition; adds its bank channels and mouths")
    options.add_argument("--region", nargs=6, action="append", default=[],
                         metavar=("NAME", "X0", "Y0", "X1", "Y1", "LIMIT"), help="a box in um and its density limit")
    options.add_argument("--range", nargs=2, type=float, metavar=("LOW", "HIGH"), help="allowed utilization, percent")
    options.add_argument("--report", help="also write the report here")
    options.add_argument("--selftest", action="store_true", help="run the cases in tests/cases/checks")
    return options


def main():
    args = parser().parse_args()
    if args.selftest:
        return selftest()
    if not args.def_file:
        print("utilization: no DEF given")
        return 1
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
