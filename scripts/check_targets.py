#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_LEF = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lef"
CASES = ROOT / "tests" / "cases" / "check_targets"

# TARGETS
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
HEIGHT_STEP = 8.64
# The outline is sized for 62%. At 1.4:1, one 8.64 um step of height moves
# utilization by about ten points, so the nearest outline lies up to five
# points either side. Above 70% the clock tree and hold buffers that follow
# have no room.
UTILIZATION_RANGE = (57.0, 67.0)
CHAIN_LIMIT = 1500
CHANNEL_MAX = 12.0
RESERVED_TRACKS = 16
RESERVED_PERIOD = 48
MIDDLE_PREFIXES = ("bc_", "ur_", "trk_", "cfg_", "clk", "rst_n")
PARTITION = "tiu_lane_pair"
BANK = "fakeram_256x64"
IBUF = "fakeram7_128x64"
TOP_WEST = ("clk", "rst_n", "in_", "mem_")
TOP_EAST = ("reg_", "scan_")
TOP_PIN_LAYERS = ("M4", "M6")
PAIR_CHAINS = 8
TOP_CHAINS = {"clk": range(64, 72), "reg_clk": range(72, 73)}
EDGE_TOLERANCE = 0.005

DESIGNS = {
    "tiu_lane_pair": {
        "top_layer": "M6",
        "settings": {"core_utilization": 0.62, "core_aspect_ratio": ASPECT, "outline_step": HEIGHT_STEP,
                     "pin_layer": "M5", "reserved_m6_tracks": RESERVED_TRACKS, "reserved_m6_period": RESERVED_PERIOD},
    },
    "atacamite_tiu": {
        "top_layer": "M7",
        "settings": {},
    },
}

# Each level builds one design in build/LEVEL from flow/LEVEL, and a top is
# laid out against the abstract of its own partition level.
LEVELS = {
    "tiu_lane_pair": {"design": PARTITION},
    "atacamite_tiu": {"design": "atacamite_tiu", "partition": "tiu_lane_pair"},
    "tiu_lane_pair_1g2": {"design": PARTITION},
    "atacamite_tiu_1g2": {"design": "atacamite_tiu", "partition": "tiu_lane_pair_1g2"},
}


# LEF
@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)      # name: (direction, use)

    def signal_pins(self, direction):
        return [name for name, (way, use) in self.pins.items() if way == direction and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        master = pin = site = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = masters[words[1]] = Master(words[1])
            elif words[0] == "SITE" and len(words) > 1 and master is None:
                site = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif master is not None and words[1] == master.name:
                    master = None
                elif words[1] == site:
                    site = None
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if master is not None:
                    master.width, master.height = size
                elif site is not None:
                    sites[site] = size
            elif master is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master.pins[pin] = ("INPUT", "SIGNAL")
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = (words[1], master.pins[pin][1])
            elif words[0] == "USE" and pin is not None:
                master.pins[pin] = (master.pins[pin][0], words[1])
    return masters, sites


# DEF
@dataclass
class Component:
    name: str
    master: str
    x: float = None
    y: float = None
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    shapes: list = field(default_factory=list)    # (layer, x0, y0, x1, y1)


@dataclass
class Design:
    units: float = 1000.0
    die: tuple = None
    rows: list = field(default_factory=list)      # (site, x, y, orient, count_x, count_y, step_x, step_y)
    tracks: list = field(default_factory=list)    # (axis, start, count, step, layers)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)  # (layer, x0, y0, x1, y1)
    nets: dict = field(default_factory=dict)      # net: [(instance or 'PIN', pin)]
    scanchains: dict = field(default_factory=dict)


def _points(words):
    return [(float(words[i + 1]), float(words[i + 2])) for i, word in enumerate(words[:-2]) if word == "(" and words[i + 3] == ")"]


def _turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def read_def(path):
    design = Design()
    text = re.sub(r"#[^\n]*", " ", Path(path).read_text(errors="replace"))
    words = text.replace("\\", "").replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
    section, statement = None, []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "END" and not statement and index + 1 < len(words):
            section = None
            index += 2
            continue
        index += 1
        if word != ";":
            statement.append(word)
            continue
        if statement and section is None and statement[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS",
                                                            "SCANCHAINS", "VIAS", "GROUPS", "REGIONS", "FILLS",
                                                            "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
            section = statement[0]
        elif section is None:
            _header(design, statement)
        elif statement[0] == "-":
            {"COMPONENTS": _component, "PINS": _pin, "BLOCKAGES": _blockage, "NETS": _net,
             "SCANCHAINS": _scanchain}.get(section, lambda *_: None)(design, statement)
        statement = []
    return design


def _header(design, words):
    units = design.units
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        design.units = float(words[3])
    elif words[0] == "DIEAREA":
        points = _points(words)
        xs, ys = [p[0] / units for p in points], [p[1] / units for p in points]
        design.die = (min(xs), min(ys), max(xs), max(ys))
    elif words[0] == "ROW" and len(words) >= 6:
        count_x = count_y = 1
        step_x = step_y = 0.0
        if "DO" in words:
            at = words.index("DO")
            count_x, count_y = int(words[at + 1]), int(words[at + 3])
            if "STEP" in words:
                step = words.index("STEP")
                step_x, step_y = float(words[step + 1]) / units, float(words[step + 2]) / units
        design.rows.append((words[2], float(words[3]) / units, float(words[4]) / units, words[5], count_x, count_y, step_x, step_y))
    elif words[0] == "TRACKS" and "LAYER" in words:
        at = words.index("LAYER")
        design.tracks.append((words[1], float(words[2]) / units, int(words[4]), float(words[6]) / units,
                              [layer for layer in words[at + 1:] if layer not in ("MASK", "SAMEMASK") and not layer.isdigit()]))


def _component(design, words):
    component = Component(words[1], words[2])
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            component.x = float(words[at + 2]) / design.units
            component.y = float(words[at + 3]) / design.units
            component.orient = words[at + 5]
    design.components[component.name] = component


def _pin(design, words):
    def value(key, default=""):
        return words[words.index(key) + 1] if key in words else default
    pin = Pin(words[1], value("NET", words[1]), value("DIRECTION", "INPUT"), value("USE", "SIGNAL"))
    layers, index = [], 0
    while index < len(words):
        if words[index] == "LAYER":
            rect = _points(words[index:index + 12])[:2]
            layers.append((words[index + 1], rect))
        elif words[index] in ("PLACED", "FIXED", "COVER"):
            x, y = float(words[index + 2]), float(words[index + 3])
            orient = words[index + 5]
            for layer, rect in layers:
                corners = [_turn(px, py, orient) for px, py in rect]
                xs, ys = [x + cx for cx, _ in corners], [y + cy for _, cy in corners]
                pin.shapes.append((layer, min(xs) / design.units, min(ys) / design.units,
                                   max(xs) / design.units, max(ys) / design.units))
            layers = []
        index += 1
    design.pins[pin.name] = pin


def _blockage(design, words):
    if words[1] != "LAYER":
        return
    layer = words[2]
    for at, word in enumerate(words):
        if word == "RECT":
            (x0, y0), (x1, y1) = _points(words[at:at + 9])[:2]
            units = design.units
            design.blockages.append((layer, min(x0, x1) / units, min(y0, y1) / units, max(x0, x1) / units, max(y0, y1) / units))


def _net(design, words):
    connections = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    design.nets[words[1]] = connections


def _scanchain(design, words):
    members, index = [], 0
    while index < len(words):
        if words[index] in ("FLOATING", "ORDERED"):
            index += 1
            while index < len(words) and words[index] != "+":
                if words[index] == "(":
                    index += 4
                    continue
                members.append(words[index])
                index += 1
            continue
        index += 1
    design.scanchains[words[1]] = members


# CONNECTIVITY
class Netlist:
    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.net_of = {}
        for net, connections in design.nets.items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net
        for pin in design.pins.values():
            self.net_of[("PIN", pin.name)] = pin.net

    def master(self, instance):
        return self.masters.get(self.design.components[instance].master)

    def direction(self, owner, pin):
        if owner == "PIN":
            port = self.design.pins.get(pin)
            return "OUTPUT" if port is None or port.direction == "INPUT" else "INPUT"
        master = self.master(owner)
        if master is None or pin not in master.pins:
            return None
        return master.pins[pin][0]

    def is_scan_flop(self, instance):
        master = self.master(instance)
        return master is not None and {"SI", "SE"} <= set(master.pins) and self.clock_pin(master) is not None

    @staticmethod
    def clock_pin(master):
        for name, (way, use) in master.pins.items():
            if way == "INPUT" and (use == "CLOCK" or name in ("CLK", "CK")):
                return name
        return None

    def is_repeater(self, instance):
        master = self.master(instance)
        return master is not None and len(master.signal_pins("INPUT")) == 1 and len(master.signal_pins("OUTPUT")) == 1

    def output_net(self, instance):
        master = self.master(instance)
        for pin in master.signal_pins("OUTPUT"):
            if (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None

    def ends(self, net):
        """Scan inputs, output ports and block pins that a net reaches through repeaters."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, pin in self.design.nets.get(current, []):
                if owner == "*" or self.direction(owner, pin) not in ("INPUT", None):
                    continue
                if owner == "PIN":
                    found.append(("port", pin))
                elif owner not in self.design.components:
                    continue
                elif self.is_scan_flop(owner) and pin == "SI":
                    found.append(("flop", owner))
                elif self.is_repeater(owner):
                    todo.append(self.output_net(owner))
                elif "BLOCK" in (self.master(owner).kind if self.master(owner) else ""):
                    found.append(("block", owner, pin))
        return found

    def clock_root(self, instance):
        master = self.master(instance)
        net = self.net_of.get((instance, self.clock_pin(master)))
        for _ in range(200):
            driver = None
            for owner, pin in self.design.nets.get(net, []):
                if owner != "*" and self.direction(owner, pin) == "OUTPUT":
                    driver = (owner, pin)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "PIN":
                return pin
            cell = self.master(owner)
            if "GCLK" in cell.pins:
                net = self.net_of.get((owner, self.clock_pin(cell)))
            elif self.is_repeater(owner):
                net = self.net_of.get((owner, cell.signal_pins("INPUT")[0]))
            else:
                return None
        return None


# REPORT
class Report:
    def __init__(self):
        self.items = []

    def item(self, name, passed, text):
        self.items.append((name, bool(passed), text))

    def none(self, name, bad, text, shown=6):
        more = f" and {len(bad) - shown} more" if len(bad) > shown else ""
        self.item(name, not bad, f"{text}: {', '.join(map(str, bad[:shown]))}{more}" if bad else "none")

    def failed(self):
        return [name for name, passed, _ in self.items if not passed]

    def show(self, out=sys.stdout):
        for name, passed, text in self.items:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {text}", file=out)
        failed = len(self.failed())
        print(f"{len(self.items) - failed} passed, {failed} failed", file=out)


# GEOMETRY
def core_of(design, sites):
    boxes = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in design.rows:
        if site not in sites:
            return design.die
        width, height = sites[site]
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    if not boxes:
        return design.die
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def box_of(component, master):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def near(a, b):
    return abs(a - b) <= EDGE_TOLERANCE


def inside(box, outer):
    return (box[0] >= outer[0] - EDGE_TOLERANCE and box[1] >= outer[1] - EDGE_TOLERANCE
            and box[2] <= outer[2] + EDGE_TOLERANCE and box[3] <= outer[3] + EDGE_TOLERANCE)


def lane_of(name):
    match = re.search(r"lane[^0-9]*([0-9]+)", name)
    return int(match[1]) if match else None


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match[1]) if match else None


def scan_domains(level):
    return {"clk": range(PAIR_CHAINS)} if level == PARTITION else TOP_CHAINS


# CHECKS
def check_placement(design, masters, sites, report, level):
    report.item("def/die", design.die is not None, f"die {design.die}")
    unplaced = [c.name for c in design.components.values() if c.x is None]
    report.none("placement/unplaced", unplaced, "unplaced instances")
    unknown = sorted({c.master for c in design.components.values() if c.master not in masters})
    report.none("placement/masters", unknown, "masters missing from the LEF files")
    if design.die is None or unplaced or unknown:
        return None
    core = core_of(design, sites)
    # Macros outside the core, such as the top's partitions, count at neither side.
    cells = macros = 0.0
    for component in design.components.values():
        master = masters[component.master]
        if "SPACER" in master.kind or re.match(r"(FILLER|DECAP)", master.name):
            continue
        if not master.kind.startswith("BLOCK"):
            cells += master.width * master.height
        elif inside(box_of(component, master), core):
            macros += master.width * master.height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cells + macros) / core_area
    text = f"{utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2)"
    if level == PARTITION:
        low, high = UTILIZATION_RANGE
        report.item("utilization", low <= utilization <= high, f"{text}, range {low:g} to {high:g}%")
    else:
        report.item("utilization", True, f"{text}, not bounded at this level")
    # The top's partitions lie outside its core, so they are held to the die.
    bound = core if level == PARTITION else design.die
    outside = [c.name for c in design.components.values()
               if masters[c.master].kind.startswith("BLOCK") and not inside(box_of(c, masters[c.master]), bound)]
    report.none("macros/inside", outside, f"macros outside the {'core' if level == PARTITION else 'die'}")
    return core


def check_outline(design, report):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    report.item("outline/aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                f"{width:.3f} x {height:.3f} um, {aspect:.3f}:1 against {ASPECT}:1 within {ASPECT_TOLERANCE:.0%}")
    steps = height / HEIGHT_STEP
    report.item("outline/height", abs(steps - round(steps)) * HEIGHT_STEP <= EDGE_TOLERANCE,
                f"height {height:.3f} um is {steps:.3f} steps of {HEIGHT_STEP} um")


def check_partition_macros(design, masters, core, report):
    banks = [c for c in design.components.values() if c.master == BANK]
    ibufs = [c for c in design.components.values() if c.master == IBUF]
    lanes = len(ibufs)
    report.item("macros/count", lanes in (1, 2) and len(banks) == 2 * lanes,
                f"{len(banks)} {BANK} and {len(ibufs)} {IBUF}, two banks and one buffer a lane")
    if not banks or len(banks) != 2 * lanes:
        return
    middle = (core[0] + core[2]) / 2
    x0, _, x1, y1 = core

    bank_faults = []
    for bank in banks:
        box = box_of(bank, masters[BANK])
        if not near(box[3], y1):
            bank_faults.append(f"{bank.name} top at {box[3]:.3f}, far edge at {y1:.3f}")
    report.none("banks/flush", bank_faults, "banks off the far edge")

    orient_faults, half_faults = [], []
    for lane in range(lanes):
        pair = sorted((b for b in banks if lane_of(b.name) == lane), key=lambda b: b.x)
        if len(pair) != 2:
            orient_faults.append(f"lane {lane} has {len(pair)} banks by name")
            continue
        for bank, wanted in zip(pair, ("FN", "N")):
            if bank.orient != wanted:
                orient_faults.append(f"{bank.name} {bank.orient}, wants {wanted}")
        if lanes == 2:
            centres = [(box_of(b, masters[BANK])[0] + box_of(b, masters[BANK])[2]) / 2 for b in pair]
            if any((centre < middle) != (lane == 0) for centre in centres):
                half_faults.append(f"lane {lane} banks outside the {'west' if lane == 0 else 'east'} half")
    report.none("banks/orientation", orient_faults, "banks that do not face their lane's channel")
    report.none("banks/half", half_faults, "lanes in the wrong half")

    bank_bottom = min(box_of(b, masters[BANK])[1] for b in banks)
    side_faults = []
    for ibuf in ibufs:
        box = box_of(ibuf, masters[IBUF])
        lane = lane_of(ibuf.name)
        side = "west" if near(box[0], x0) else "east" if near(box[2], x1) else None
        wanted_side = "west" if lane == 0 else "east" if lane == 1 else None
        if side is None:
            side_faults.append(f"{ibuf.name} on neither side edge")
        elif lanes == 2 and side != wanted_side:
            side_faults.append(f"{ibuf.name} of lane {lane} on the {side} edge")
        elif ibuf.orient != ("FN" if side == "west" else "N"):
            side_faults.append(f"{ibuf.name} {ibuf.orient} on the {side} edge, pins face outward")
        if box[3] > bank_bottom + EDGE_TOLERANCE:
            side_faults.append(f"{ibuf.name} reaches above the banks")
    report.none("ibufs/side", side_faults, "instruction buffers not on the side edges below the banks, pins inward")


def signal_pins(design):
    return [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]


def check_partition_pins(design, report, pin_layer):
    x0, y0, x1, _ = design.die
    faults, shapeless = [], []
    for pin in signal_pins(design):
        if not pin.shapes:
            shapeless.append(pin.name)
        for layer, bx0, by0, bx1, by1 in pin.shapes:
            if layer != pin_layer or not near(by0, y0) or bx0 < x0 - EDGE_TOLERANCE or bx1 > x1 + EDGE_TOLERANCE:
                faults.append(f"{pin.name} on {layer} at ({bx0:.3f}, {by0:.3f})")
    report.none("pins/placed", shapeless, "signal pins without a shape")
    report.none("pins/edge", faults, f"signal pins off the south edge or not on {pin_layer}")
    quarter = (x1 - x0) / 4
    strays = [pin.name for pin in signal_pins(design) if pin.name.startswith(MIDDLE_PREFIXES)
              and any(s[1] < x0 + quarter or s[3] > x1 - quarter for s in pin.shapes)]
    report.none("pins/middle", strays, "pins of the broadcast, scalar result, tracker, configuration, clock and reset outside the middle half of the edge")


def check_bands(design, report, tracks_reserved, period):
    m6 = [t for t in design.tracks if "M6" in t[4] and t[0] == "Y"]
    if not m6:
        return report.item("bands/m6", False, "no horizontal M6 tracks in the DEF")
    x0, y0, x1, y1 = design.die
    lines = sorted({start + step * i for _, start, count, step, _ in m6 for i in range(count)})
    lines = [y for y in lines if y0 <= y <= y1]
    blocked = [b for b in design.blockages if b[0] == "M6"]

    def covered(y):
        return any(b[2] <= y <= b[4] and b[1] <= x0 + EDGE_TOLERANCE and b[3] >= x1 - EDGE_TOLERANCE for b in blocked)

    def touched(y):
        return any(b[2] <= y <= b[4] for b in blocked)

    open_reserved = [f"track {i} at {y:.3f}" for i, y in enumerate(lines) if i % period < tracks_reserved and not covered(y)]
    lost_own = [f"track {i} at {y:.3f}" for i, y in enumerate(lines) if i % period >= tracks_reserved and touched(y)]
    report.none("bands/reserved", open_reserved, f"reserved M6 tracks ({tracks_reserved} in every {period}) not blocked across the partition")
    report.none("bands/own", lost_own, "M6 tracks of the partition under a blockage")


def check_top_partitions(design, masters, report):
    copies = sorted((c for c in design.components.values() if c.master == PARTITION), key=lambda c: (-c.y, c.x))
    report.item("partitions/count", len(copies) == 8, f"{len(copies)} instances of {PARTITION}")
    if len(copies) != 8:
        return
    rows = sorted({round(c.y, 3) for c in copies}, reverse=True)
    report.item("partitions/rows", len(rows) == 2 and all(sum(round(c.y, 3) == y for c in copies) == 4 for y in rows),
                f"rows at y = {', '.join(f'{y:g}' for y in rows)}")
    if len(rows) != 2:
        return
    north = [c for c in copies if round(c.y, 3) == rows[0]]
    south = [c for c in copies if round(c.y, 3) == rows[1]]
    faults = []
    for row, wanted, names in ((north, "N", range(0, 4)), (south, "FS", range(4, 8))):
        for copy, index in zip(sorted(row, key=lambda c: c.x), names):
            if copy.orient != wanted:
                faults.append(f"{copy.name} {copy.orient}, wants {wanted}")
            if not re.search(rf"u_pair{index}$", copy.name):
                faults.append(f"{copy.name} in the place of u_pair{index}")
    report.none("partitions/orientation", faults, "partitions out of place or turned")

    x0, y0, x1, y1 = design.die
    wide = []
    for row in (north, south):
        boxes = sorted((box_of(c, masters[PARTITION]) for c in row), key=lambda b: b[0])
        edges = [x0] + [v for b in boxes for v in (b[0], b[2])] + [x1]
        gaps = [edges[i + 1] - edges[i] for i in range(0, len(edges), 2)]
        wide += [f"{gap:.3f} um in the {'north' if row is north else 'south'} row" for gap in gaps if gap > CHANNEL_MAX + EDGE_TOLERANCE]
    top_gap = y1 - max(box_of(c, masters[PARTITION])[3] for c in north)
    bottom_gap = min(box_of(c, masters[PARTITION])[1] for c in south) - y0
    wide += [f"{gap:.3f} um at the {side} edge" for gap, side in ((top_gap, "north"), (bottom_gap, "south")) if gap > CHANNEL_MAX + EDGE_TOLERANCE]
    report.none("partitions/channels", wide, f"channels over {CHANNEL_MAX} um")


def check_top_pins(design, report):
    x0, _, x1, _ = design.die
    faults, shapeless = [], []
    for pin in signal_pins(design):
        side = "west" if pin.name.startswith(TOP_WEST) else "east" if pin.name.startswith(TOP_EAST) else None
        if not pin.shapes:
            shapeless.append(pin.name)
        for layer, bx0, by0, bx1, by1 in pin.shapes:
            on_side = near(bx0, x0) if side == "west" else near(bx1, x1) if side == "east" else False
            if layer not in TOP_PIN_LAYERS or not on_side:
                faults.append(f"{pin.name} on {layer} at ({bx0:.3f}, {by0:.3f}), wants the {side or 'named'} edge")
    report.none("pins/placed", shapeless, "signal pins without a shape")
    report.none("pins/edge", faults, f"signal pins off their edge or not on {' or '.join(TOP_PIN_LAYERS)}")


def check_scan(design, masters, report, level, chain_limit):
    netlist = Netlist(design, masters)
    scan_in = {bit_of(p.name): p for p in design.pins.values() if p.name.startswith("scan_in[")}
    scan_out = {bit_of(p.name): p for p in design.pins.values() if p.name.startswith("scan_out[")}
    report.item("scan/ports", scan_in and set(scan_in) == set(scan_out),
                f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs")
    if not scan_in:
        return
    domains = {chain: clock for clock, chains in scan_domains(level).items() for chain in chains}

    chained, broken, long, mixed, routed = set(), [], [], [], []
    lengths = []
    for chain in sorted(scan_in):
        flops, net, end = [], scan_in[chain].net, None
        for _ in range(100000):
            ends = [e for e in netlist.ends(net) if e[0] == "flop" or (e[0] == "port" and e[1].startswith("scan_out"))
                    or (e[0] == "block" and e[2].startswith("scan_in"))]
            if len(ends) != 1:
                end = f"{len(ends)} ways on from net {net}"
                break
            kind = ends[0][0]
            if kind == "port":
                end = ends[0][1]
                break
            if kind == "block":
                block, pin = ends[0][1], ends[0][2]
                end = f"{block}/{pin}"
                if level == PARTITION or not re.search(rf"u_pair{chain // PAIR_CHAINS}$", block) or bit_of(pin) != chain % PAIR_CHAINS:
                    break
                net = netlist.net_of.get((block, f"scan_out[{bit_of(pin)}]"))
                continue
            flop = ends[0][1]
            if flop in flops:
                end = f"a loop at {flop}"
                break
            flops.append(flop)
            net = netlist.output_net(flop)
        if end != f"scan_out[{chain}]":
            broken.append(f"chain {chain} ends at {end}")
        chained.update(flops)
        if level != PARTITION and chain < 8 * PAIR_CHAINS:
            if flops:
                routed.append(f"chain {chain} has {len(flops)} top flops before its partition")
            continue
        lengths.append(len(flops))
        if len(flops) > chain_limit:
            long.append(f"chain {chain} has {len(flops)}")
        roots = {netlist.clock_root(flop) for flop in flops}
        if roots != {domains.get(chain)} and flops:
            mixed.append(f"chain {chain} on {', '.join(sorted(map(str, roots)))}, wants {domains.get(chain)}")
    report.none("scan/connected", broken, "chains that do not run from scan_in to scan_out")
    if level != PARTITION:
        report.none("scan/partitions", routed, "partition chains that pass top flops")
    report.none("scan/length", long, f"chains over {chain_limit} flops")
    report.none("scan/domain", mixed, "chains off their single clock")
    flops = [c.name for c in design.components.values() if c.name in design.components and netlist.is_scan_flop(c.name)]
    report.none("scan/unchained", [f for f in flops if f not in chained], "scan flops on no chain")
    plain = [c.name for c in design.components.values() if c.master in masters and not netlist.is_scan_flop(c.name)
             and {"D", "CLK"} <= set(masters[c.master].pins) and "GCLK" not in masters[c.master].pins]
    report.none("scan/plain_flops", plain, "flops without a scan input")
    if lengths:
        report.item("scan/figures", True, f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*)", line.split(";#")[0])
        if not match:
            continue
        value = match[2].strip()
        if value.startswith("{"):
            depth = 0
            for end, char in enumerate(value):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    break
            value = value[1:end]
        else:
            value = value.split()[0] if value else ""
        settings[match[1]] = " ".join(value.split())
    return settings


def chains_of(text):
    """{clock: [chains]} from a Tcl dict such as 'clk {0 1} reg_clk {2}'."""
    found = {}
    for clock, chains in re.findall(r"(\S+)\s+\{([^}]*)\}", text or ""):
        found[clock] = [int(chain) for chain in chains.split()]
    return found


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name.strip())
    return int(match[1]) if match else None


def check_settings(settings, report, level):
    wanted = DESIGNS[level]["settings"]
    for name, value in wanted.items():
        given = settings.get(name)
        if given is None:
            report.item(f"settings/{name}", False, "not set")
            continue
        same = given == value if isinstance(value, str) else abs(float(given) - value) < 1e-9
        report.item(f"settings/{name}", same, f"{given}, target {value}")
    top = layer_number(DESIGNS[level]["top_layer"])
    for name in ("signal_layers", "clock_layers"):
        given = settings.get(name)
        span = [layer_number(part) for part in (given or "").split("-")]
        if given is None or None in span or len(span) != 2:
            report.item(f"settings/{name}", False, f"{given}: wants a span such as M2-M{top}")
            continue
        fits = 1 <= span[0] <= span[1] <= top and (name != "signal_layers" or span[1] == top)
        report.item(f"settings/{name}", fits, f"{given}, routing from M1 to M{top}")
    limit = settings.get("scan_chain_limit")
    report.item("settings/scan_chain_limit", limit is not None and int(limit) <= CHAIN_LIMIT, f"{limit}, at most {CHAIN_LIMIT}")
    wanted_chains = {clock: list(chains) for clock, chains in scan_domains(level).items()}
    report.item("settings/scan_chains", chains_of(settings.get("scan_chains")) == wanted_chains,
                f"{settings.get('scan_chains')}, target {wanted_chains}")
    if level != PARTITION:
        layers = (settings.get("pin_layers") or "").split()
        report.item("settings/pin_layers", sorted(layers) == sorted(TOP_PIN_LAYERS), f"{' '.join(layers)}, target {' '.join(TOP_PIN_LAYERS)}")


def run(level, def_path, lef_paths, settings_path, chain_limit=CHAIN_LIMIT):
    design_name = LEVELS[level]["design"]
    report = Report()
    for label, path in (("def", def_path), ("settings", settings_path)):
        if not Path(path).is_file():
            report.item(f"{label}/file", False, f"{path} is missing")
    lefs = [path for path in lef_paths if Path(path).is_file()]
    report.item("lef/files", lefs and len(lefs) == len(lef_paths), f"{len(lefs)} of {len(lef_paths)} LEF files found")
    if report.failed():
        return report
    settings = read_settings(settings_path)
    check_settings(settings, report, design_name)
    masters, sites = read_lefs(lefs)
    design = read_def(def_path)
    core = check_placement(design, masters, sites, report, design_name)
    if core is None:
        return report
    if design_name == PARTITION:
        check_outline(design, report)
        check_partition_macros(design, masters, core, report)
        check_partition_pins(design, report, DESIGNS[design_name]["settings"]["pin_layer"])
        check_bands(design, report, RESERVED_TRACKS, RESERVED_PERIOD)
    else:
        check_top_partitions(design, masters, report)
        check_top_pins(design, report)
    check_scan(design, masters, report, design_name, chain_limit)
    return report


# SELF TEST
def selftest():
    sys.path.insert(0, str(CASES))
    import top_fixture
    lefs = [str(CASES / "cells.lef")]
    partition_settings = str(CASES / "partition_settings.tcl")
    top_settings = str(CASES / "top_settings.tcl")
    misses = 0
    with tempfile.TemporaryDirectory() as folder:
        top_good = Path(folder) / "top_good.def"
        top_bad = Path(folder) / "top_bad.def"
        top_good.write_text(top_fixture.build())
        top_bad.write_text(top_fixture.build(faults=True))
        cases = [
            ("partition, good", PARTITION, CASES / "partition_good.def", partition_settings, CHAIN_LIMIT, []),
            ("partition, bad", PARTITION, CASES / "partition_bad.def", str(CASES / "partition_settings_bad.tcl"), CHAIN_LIMIT,
             ["settings/signal_layers", "settings/scan_chain_limit", "outline/height", "banks/flush", "banks/orientation", "ibufs/side", "pins/edge", "pins/middle",
              "bands/reserved", "scan/connected", "scan/domain", "scan/unchained", "scan/plain_flops"]),
            ("partition, chain limit of 1", PARTITION, CASES / "partition_good.def", partition_settings, 1, ["scan/length"]),
            ("top, good", "atacamite_tiu", top_good, top_settings, CHAIN_LIMIT, []),
            ("top, bad", "atacamite_tiu", top_bad, top_settings, CHAIN_LIMIT,
             ["partitions/orientation", "partitions/channels", "pins/edge", "scan/partitions", "scan/domain"]),
            ("speed grade's partition, bad", "tiu_lane_pair_1g2", CASES / "partition_bad.def",
             str(CASES / "partition_settings_bad.tcl"), CHAIN_LIMIT,
             ["settings/signal_layers", "settings/scan_chain_limit", "outline/height", "banks/flush", "banks/orientation", "ibufs/side", "pins/edge", "pins/middle",
              "bands/reserved", "scan/connected", "scan/domain", "scan/unchained", "scan/plain_flops"]),
            ("speed grade's top, bad", "atacamite_tiu_1g2", top_bad, top_settings, CHAIN_LIMIT,
             ["partitions/orientation", "partitions/channels", "pins/edge", "scan/partitions", "scan/domain"]),
        ]
        for label, level, def_path, settings, limit, wanted in cases:
            report = run(level, str(def_path), lefs, settings, limit)
            failed = report.failed()
            good = sorted(failed) == sorted(wanted)
            misses += not good
            print(f"{'PASS' if good else 'FAIL'} selftest {label}: failed {', '.join(failed) or 'nothing'}"
                  + ("" if good else f"; expected {', '.join(wanted) or 'nothing'}"))
            if not good:
                report.show()
    print(f"{len(cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("level", nargs="?", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/LEVEL/place.def)")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL/config.tcl)")
    parser.add_argument("--lef", action="append", help="LEF file, repeated (default the platform's and the partition's)")
    parser.add_argument("--selftest", action="store_true", help="run the fixtures in tests/cases/check_targets")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.level:
        parser.error("name a level, or give --selftest")
    def_path = args.def_path or str(ROOT / "build" / args.level / "place.def")
    settings = args.settings or str(ROOT / "flow" / args.level / "config.tcl")
    lefs = args.lef or sorted(glob.glob(str(PLATFORM_LEF / "*.lef")))
    partition_level = LEVELS[args.level].get("partition")
    if not args.lef and partition_level:
        lefs.append(str(ROOT / "build" / partition_level / "abstract" / f"{PARTITION}.lef"))
    report = run(args.level, def_path, lefs, settings)
    report.show()
    return 1 if report.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
