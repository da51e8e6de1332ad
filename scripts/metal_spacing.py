#!/usr/bin/env python3
"""Metal spacing of a whole layout, by the edge classes of the kit's rules.

Measures every gap on M1 to M5 of a GDS, over the whole die, against the
spacing rules of the ASAP7 design rule manual (section 3.12, M1-M3 design
rules, and section 3.14, M4-M5 design rules):

  M1-M3, by the lengths of the two facing edges (short: under 24 nm, mid:
  24 to 36 nm, long: over 36 nm), measured between facing edges that
  overlap in projection:
    S.1 side to side, both edges long ............................ 18 nm
    S.2 tip to side, one edge long, the other 36 nm or less ...... 25 nm
    S.3 tip to tip, both edges mid ............................... 27 nm
    S.4 tip to tip, both edges short ............................. 31 nm
    S.5 tip to tip, one edge mid, the other short ................ 31 nm
  and, between edges that do not overlap in projection,
    S.6 corner to corner ......................................... 20 nm
  M4 (routed horizontally) and M5 (routed vertically):
    S.1 across the routing direction, between edges along it ..... 24 nm
    S.2 along the routing direction, between edges across it ..... 40 nm

Shapes are merged first, so the edges are those of the drawn metal. The
check reads the layers' drawing datatype, the one that is made into a mask.

Exit status: 0 with no gap under its rule, 1 with one or more, 2 when the
check can't run (no file, no top cell, no shape on a layer that must have
some). `--selftest` draws one clean and one faulty case for each rule and
fails unless the check passes the first and finds the second.
"""

import argparse
import os
import sys
import tempfile
import time

import klayout.db as db

# GDS layer numbers of the kit's layer map (drawing datatype 0).
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50}

# M1-M3 (section 3.12): the classes and spacings are in check_low.
CORNER_NM = 20          # S.6

# M4-M5 (section 3.14): spacing across and along the routing direction.
UPPER_RULES = {
    "M4": {"horizontal": ("S.1", 24), "vertical": ("S.2", 40)},
    "M5": {"vertical": ("S.1", 24), "horizontal": ("S.2", 40)},
}


def overlap_in_projection(a, b):
    """True when two parallel edges overlap along their direction."""
    if a.dx() == 0:
        lo_a, hi_a = sorted((a.p1.y, a.p2.y))
        lo_b, hi_b = sorted((b.p1.y, b.p2.y))
    else:
        lo_a, hi_a = sorted((a.p1.x, a.p2.x))
        lo_b, hi_b = sorted((b.p1.x, b.p2.x))
    return min(hi_a, hi_b) > max(lo_a, lo_b)


class Finding:
    def __init__(self, layer, rule, gap_nm, need_nm, pair, dbu, lengths):
        self.layer, self.rule, self.gap_nm, self.need_nm = layer, rule, gap_nm, need_nm
        box = pair.bbox()
        self.x = (box.left + box.right) / 2 * dbu
        self.y = (box.bottom + box.top) / 2 * dbu
        self.lengths = lengths

    def line(self):
        return (f"{self.layer}.{self.rule} gap {self.gap_nm:.1f} nm < {self.need_nm} nm"
                f" at ({self.x:.3f}, {self.y:.3f}) um, edges {self.lengths[0]:.0f} and"
                f" {self.lengths[1]:.0f} nm")


def check_low(name, region, dbu):
    """M1-M3: each class of facing edges against its own spacing.

    The classes are split before measuring, so that the many legal 18 nm
    gaps between long sides are never listed; a gap under 18 nm is under
    every rule and is found by whichever class its edges fall in."""
    nm = lambda v: int(round(v / 1000.0 / dbu))
    edges = region.edges()
    short = edges.with_length(0, nm(24), False)
    mid = edges.with_length(nm(24), nm(36) + 1, False)
    tip = edges.with_length(0, nm(36) + 1, False)
    long = edges.with_length(nm(36) + 1, None, False)
    checks = (
        ("S.1", 18, long.space_check(nm(18), False, db.Metrics.Projection)),
        ("S.2", 25, tip.separation_check(long, nm(25), False, db.Metrics.Projection)),
        ("S.3", 27, mid.space_check(nm(27), False, db.Metrics.Projection)),
        ("S.4", 31, short.space_check(nm(31), False, db.Metrics.Projection)),
        ("S.5", 31, mid.separation_check(short, nm(31), False, db.Metrics.Projection)),
        # Corner to corner: edges whose projections do not overlap.
        ("S.6", CORNER_NM, edges.space_check(nm(CORNER_NM), False, db.Metrics.Euclidian, None, None, 1)),
    )
    found = []
    for rule, need, pairs in checks:
        for pair in pairs.each():
            if rule == "S.6" and overlap_in_projection(pair.first, pair.second):
                continue
            gap = pair.distance() * dbu * 1000
            if gap < need - 1e-6:
                found.append(Finding(name, rule, gap, need, pair, dbu,
                                     (pair.first.length() * dbu * 1000, pair.second.length() * dbu * 1000)))
    return found


def check_upper(name, region, dbu):
    nm = lambda v: int(round(v / 1000.0 / dbu))
    edges = region.edges()
    found = []
    for direction, (rule, need) in UPPER_RULES[name].items():
        angle = 0 if direction == "horizontal" else 90
        chosen = edges.with_angle(angle, False)
        pairs = chosen.space_check(nm(need), True, db.Metrics.Projection)
        for pair in pairs.each():
            gap = pair.distance() * dbu * 1000
            if gap < need - 1e-6:
                found.append(Finding(name, rule, gap, need, pair, dbu,
                                     (pair.first.length() * dbu * 1000,
                                      pair.second.length() * dbu * 1000)))
    return found


def run(gds, top_name, layers, threads, require_shapes=True, log=print):
    if not os.path.isfile(gds):
        raise RuntimeError(f"no such file: {gds}")
    layout = db.Layout()
    layout.read(gds)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise RuntimeError(f"no cell {top_name} in {gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    dbu = layout.dbu
    store = db.DeepShapeStore()
    store.threads = threads
    findings, counts = [], {}
    for name in layers:
        index = layout.find_layer(LAYERS[name], 0)
        if index is None:
            if require_shapes:
                raise RuntimeError(f"{gds} has no {name} ({LAYERS[name]}/0)")
            continue
        start = time.time()
        region = db.Region(top.begin_shapes_rec(index), store)
        region.merged_semantics = True
        if require_shapes and region.is_empty():
            raise RuntimeError(f"{gds} has no {name} shape")
        region = region.merged()
        found = check_low(name, region, dbu) if name in ("M1", "M2", "M3") else check_upper(name, region, dbu)
        counts[name] = len(found)
        findings += found
        log(f"{name}: {len(found)} gaps under their rule ({time.time() - start:.0f} s)")
    return top.name, findings, counts


def write_report(path, gds, top, layers, findings, counts):
    lines = [f"metal spacing of {gds}, top cell {top}, whole die, layers {' '.join(layers)}"]
    for name in layers:
        lines.append(f"{name}: {counts.get(name, 0)}")
    lines.append(f"total: {len(findings)}")
    for f in sorted(findings, key=lambda f: (f.layer, f.rule, f.x, f.y)):
        lines.append(f.line())
    text = "\n".join(lines) + "\n"
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    return text


# SELF-TEST
# Each case is drawn in nm, in a layout of the kit's database unit; a case
# names the rule that must be found ("" for none).
def _cases():
    wire = 18
    cases = []
    # M3 side to side: two long vertical wires 18 nm apart (clean) and 16 nm.
    for gap, want in ((18, ""), (16, "M3.S.1")):
        cases.append((f"M3 side gap {gap}", "M3", [(0, 0, wire, 1000), (wire + gap, 0, 2 * wire + gap, 1000)], want))
    # M3 tip to side: a horizontal stub's 18 nm tip facing a long side.
    for gap, want in ((25, ""), (20, "M3.S.2")):
        cases.append((f"M3 tip-side gap {gap}", "M3",
                      [(0, 0, wire, 1000), (wire + gap, 500, 1000, 500 + wire)], want))
    # M3 tip to tip of 18 nm wide wires on one track (both short).
    for gap, want in ((31, ""), (25, "M3.S.4")):
        cases.append((f"M3 tip-tip short gap {gap}", "M3", [(0, 0, wire, 1000), (0, 1000 + gap, wire, 2000)], want))
    # M2 tip to tip of 30 nm wide ends (both mid).
    for gap, want in ((27, ""), (26, "M2.S.3")):
        cases.append((f"M2 tip-tip mid gap {gap}", "M2", [(0, 0, 1000, 30), (1000 + gap, 0, 2000, 30)], want))
    # M1 tip to tip, one end 30 nm wide, the other 18 nm (mid and short).
    for gap, want in ((31, ""), (29, "M1.S.5")):
        cases.append((f"M1 tip-tip mixed gap {gap}", "M1", [(0, 0, 30, 1000), (6, 1000 + gap, 24, 2000)], want))
    # M3 corner to corner: diagonal neighbours 15 x 15 nm apart (21.2 nm) and 12 x 12.
    for gap, want in ((15, ""), (12, "M3.S.6")):
        cases.append((f"M3 corner gap {gap}", "M3",
                      [(0, 0, 100, 100), (100 + gap, 100 + gap, 200 + gap, 200 + gap)], want))
    # M4 across (vertical gap between horizontal wires) and along (tips).
    for gap, want in ((24, ""), (20, "M4.S.1")):
        cases.append((f"M4 across gap {gap}", "M4", [(0, 0, 1000, 24), (0, 24 + gap, 1000, 48 + gap)], want))
    for gap, want in ((40, ""), (32, "M4.S.2")):
        cases.append((f"M4 tip gap {gap}", "M4", [(0, 0, 1000, 24), (1000 + gap, 0, 2000, 24)], want))
    for gap, want in ((24, ""), (22, "M5.S.1")):
        cases.append((f"M5 across gap {gap}", "M5", [(0, 0, 24, 1000), (24 + gap, 0, 48 + gap, 1000)], want))
    for gap, want in ((40, ""), (30, "M5.S.2")):
        cases.append((f"M5 tip gap {gap}", "M5", [(0, 0, 24, 1000), (0, 1000 + gap, 24, 2000)], want))
    # A partition-like cell whose M3 pad reaches past its edge, placed under a
    # top-level wire end: the fault only shows across the hierarchy.
    return cases


def selftest():
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for title, layer, boxes, want in _cases():
            layout = db.Layout()
            layout.dbu = 0.00025
            top = layout.create_cell("T")
            index = layout.layer(LAYERS[layer], 0)
            for x1, y1, x2, y2 in boxes:
                top.shapes(index).insert(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))
            path = os.path.join(folder, "case.gds")
            layout.write(path)
            _, found, _ = run(path, "T", [layer], 1, require_shapes=True, log=lambda *_: None)
            rules = sorted({f"{f.layer}.{f.rule}" for f in found})
            ok = rules == ([want] if want else [])
            failed += not ok
            print(f"{'ok  ' if ok else 'FAIL'} {title}: found {rules or 'nothing'}, expected {want or 'nothing'}")
        # Hierarchy: a child cell's pad 17 nm past its outline meets a parent's
        # wire end 31 nm from that outline.
        layout = db.Layout()
        layout.dbu = 0.00025
        child, top = layout.create_cell("BLOCK"), layout.create_cell("T")
        m3 = layout.layer(LAYERS["M3"], 0)
        child.shapes(m3).insert(db.DBox(0.1, 0.983, 0.19, 1.017))     # outline top at y = 1.0
        top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(10, 10))))
        top.shapes(m3).insert(db.DBox(10.133, 11.031, 10.151, 11.5))
        path = os.path.join(folder, "hier.gds")
        layout.write(path)
        _, found, _ = run(path, "T", ["M3"], 1, log=lambda *_: None)
        rules = sorted({f"{f.layer}.{f.rule}" for f in found})
        ok = rules == ["M3.S.2"]
        failed += not ok
        print(f"{'ok  ' if ok else 'FAIL'} M3 across the hierarchy: found {rules or 'nothing'}, expected M3.S.2")
        # A missing file and a missing layer can't pass.
        for title, call in (("missing file", lambda: run(os.path.join(folder, "none.gds"), None, ["M3"], 1)),
                            ("missing layer", lambda: run(path, "T", ["M1"], 1))):
            try:
                call()
                ok = False
            except RuntimeError:
                ok = True
            failed += not ok
            print(f"{'ok  ' if ok else 'FAIL'} {title}: refused" if ok else f"FAIL {title}: not refused")
    print(f"metal spacing selftest: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.gds:
        parser.error("a GDS is needed")
    layers = [name.strip() for name in args.layers.split(",") if name.strip()]
    unknown = [name for name in layers if name not in LAYERS]
    if unknown:
        parser.error(f"unknown layers {unknown}")
    try:
        top, findings, counts = run(args.gds, args.top, layers, args.threads)
    except RuntimeError as error:
        print(f"METAL SPACING ERROR: {error}")
        return 2
    text = write_report(args.report, args.gds, top, layers, findings, counts)
    print("\n".join(text.splitlines()[:40]))
    print(f"METAL SPACING {'FAIL' if findings else 'PASS'}: {len(findings)} gaps under their rule")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
