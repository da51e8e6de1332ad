#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "check_frozen"
SEGMENT_START = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\bNEW\s")


# SUPPLY WIRING
# The power grid shares M1 to M6 with the signal wires, so sign-off's frozen
# layers would also compare the ECO's new signal wiring. This compares the
# special wiring alone: every stripe, rail and via of each supply net.
def special_section(path):
    text = Path(path).read_text()
    found = re.search(r"^SPECIALNETS (\d+) ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not found:
        raise ValueError(f"{path}: no SPECIALNETS section")
    return int(found.group(1)), found.group(2)


def absolute_points(tokens):
    # A '*' repeats the coordinate of the point before it.
    out = []
    last = None
    index = 0
    while index < len(tokens):
        if tokens[index] == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
            x, y = tokens[index + 1], tokens[index + 2]
            if last is None and "*" in (x, y):
                raise ValueError("a '*' coordinate with no point before it")
            point = (last[0] if x == "*" else x, last[1] if y == "*" else y)
            out.append(f"( {point[0]} {point[1]} )")
            last = point
            index += 4
            continue
        out.append(tokens[index])
        index += 1
    return " ".join(out)


def supply_shapes(path):
    declared, body = special_section(path)
    shapes = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            raise ValueError(f"{path}: unparsed special net statement: {statement[:60]}")
        net = head.group(1)
        starts = [match.start() for match in SEGMENT_START.finditer(statement)]
        parts = [statement[begin:end] for begin, end in zip(starts, starts[1:] + [len(statement)])]
        counts = shapes.setdefault(net, Counter())
        for part in parts:
            part = re.sub(r"^\+\s*(ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|^NEW\s", "", part)
            # Net attributes such as + USE may follow the last segment.
            part = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|ESTCAP|VOLTAGE|FIXEDBUMP)\b", part)[0]
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if tokens:
                counts[absolute_points(tokens)] += 1
    if len(shapes) != declared:
        raise ValueError(f"{path}: SPECIALNETS declares {declared} nets, {len(shapes)} found")
    return shapes


def check(start_path, final_path):
    start = supply_shapes(start_path)
    final = supply_shapes(final_path)
    differences = []
    for net in sorted(set(start) | set(final)):
        before = start.get(net, Counter())
        after = final.get(net, Counter())
        missing = before - after
        added = after - before
        print(f"{net}: {sum(before.values())} supply shapes in the start, {sum(after.values())} in the layout")
        differences += [f"MISSING {net} {shape}" for shape in missing.elements()]
        differences += [f"ADDED {net} {shape}" for shape in added.elements()]
    if not start:
        raise ValueError(f"{start_path}: no supply net with wiring")
    for line in differences[:20]:
        print(line)
    if differences:
        print(f"FAIL {len(differences)} supply shapes differ from the start")
        return 1
    print(f"PASS the supply wiring of {len(start)} nets is as in the start")
    return 0


def run(start_path, final_path):
    for path in (start_path, final_path):
        if not Path(path).is_file():
            print(f"cannot run: no file {path}")
            return 2
    try:
        return check(start_path, final_path)
    except ValueError as error:
        print(f"cannot run: {error}")
        return 2


def selftest():
    misses = 0
    for name, expected in (("good.def", 0), ("stripe_moved.def", 1), ("via_lost.def", 1),
                           ("no_specialnets.def", 2)):
        result = run(CASES / "start.def", CASES / name)
        good = result == expected
        misses += not good
        print(f"{'PASS' if good else 'FAIL'} selftest {name}: exit {result}, expected {expected}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="Supply wiring of a layout against its start.")
    parser.add_argument("start", nargs="?")
    parser.add_argument("final", nargs="?")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.start or not args.final:
        print("cannot run: give the start DEF and the final DEF")
        return 2
    return run(args.start, args.final)


if __name__ == "__main__":
    sys.exit(main())
