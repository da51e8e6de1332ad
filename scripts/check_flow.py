#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "check_flow"

CORNERS = ("SS", "FF")
SIDES = ("setup", "hold")
TIMING_LINE = re.compile(
    r"(\w+) (setup|hold) +wns +(-?\d+\.\d+) ps +tns +(-?\d+\.\d+) ps +violating endpoints (\d+)")
DRC_DETAIL = re.compile(r"(srcs:.*|bbox = \(.*\) - \(.*\) on Layer \S+)")
FIGURES = ("macros", "illegal macros", "signal nets", "unrouted nets", "instances",
           "unconnected supply", "placement faults")
NAME_LINES = ("illegal macro", "unrouted net", "unconnected supply instance")

# Pending checks that may cover a failure of each kind
PENDING_CHECKS = {
    "drc": ("drc",),
    "slack": ("slack",),
    "routing": ("routing",),
    "supply": ("power", "grid"),
    "macros": ("macros",),
    "placement": ("placement",),
}


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_drc(path):
    count = 0
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            count += 1
        elif not DRC_DETAIL.fullmatch(text) or count == 0:
            raise Unreadable(f"{path} line {number} not understood: {text}")
    return count


def read_timing(path):
    figures = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            break
        found = TIMING_LINE.fullmatch(line.strip())
        if not found:
            raise Unreadable(f"{path} line {number} not understood: {line.strip()}")
        corner, side, wns, tns, endpoints = found.groups()
        figures[(corner, side)] = (wns, float(tns), int(endpoints))
    missing = [f"{corner} {side}" for corner in CORNERS for side in SIDES if (corner, side) not in figures]
    if missing:
        raise Unreadable(f"{path} has no line for {', '.join(missing)}")
    return figures


def read_final_checks(path):
    figures = {}
    names = {kind: [] for kind in NAME_LINES}
    lines = read_lines(path)
    if not lines or lines[-1].strip() != "end":
        raise Unreadable(f"{path} does not end with its end line, so it was cut short")
    for number, line in enumerate(lines[:-1], 1):
        text = line.strip()
        figure = re.fullmatch(r"([a-z ]+) (\d+)", text)
        if figure and figure.group(1) in FIGURES:
            figures[figure.group(1)] = int(figure.group(2))
            continue
        kind = next((kind for kind in NAME_LINES if text.startswith(kind + " ")), None)
        if kind is None:
            raise Unreadable(f"{path} line {number} not understood: {text}")
        names[kind].append(text[len(kind) + 1:])
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise Unreadable(f"{path} has no figure for {', '.join(missing)}")
    return figures, names


def read_pending(path):
    rows = []
    for line in read_lines(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0].split(":")
        if len(key) == 3:
            rows.append((key, line.strip()))
    return rows


def check(level, reports, pending_file, stage="eco"):
    """Return the report lines and the exit code for one level. The stage
    names the routing and timing reports of the level's last layout step:
    eco for the flow's repair rounds, change_order for an ECO on a finished
    layout."""
    reports = Path(reports)
    out = []
    failures = []
    try:
        pending = read_pending(pending_file)
        drc = read_drc(reports / f"{stage}_drc.rpt")
        timing = read_timing(reports / f"{stage}_timing.txt")
        figures, names = read_final_checks(reports / "final_checks.txt")
    except Unreadable as error:
        out.append(f"FAIL {error}")
        out.append(f"check_flow FAIL {level}")
        return out, 1

    def judge(kind, problem):
        for (row_level, row_check, _), row in pending:
            if row_level == level and row_check in PENDING_CHECKS[kind]:
                out.append(f"PENDING {problem}: {row}")
                return
        failures.append(f"FAIL {problem}")

    # FIGURES
    out.append(f"{level} route DRC violations {drc}")
    for corner in CORNERS:
        for side in SIDES:
            wns, tns, endpoints = timing[(corner, side)]
            out.append(f"{level} {corner} {side} wns {wns} ps, tns {tns:.1f} ps, {endpoints} violating endpoints")
    out.append(f"{level} illegal macros {figures['illegal macros']} of {figures['macros']}")
    out.append(f"{level} unrouted nets {figures['unrouted nets']} of {figures['signal nets']} signal nets")
    out.append(f"{level} instances with an unconnected supply {figures['unconnected supply']} of {figures['instances']}")
    out.append(f"{level} placement faults {figures['placement faults']}")

    # VERDICT
    if drc:
        judge("drc", f"{level} router DRC violations {drc}")
    for corner in CORNERS:
        for side in SIDES:
            wns = timing[(corner, side)][0]
            if wns.startswith("-"):
                judge("slack", f"{level} {corner} {side} wns {wns} ps")
    if figures["illegal macros"]:
        judge("macros", f"{level} illegal macros {figures['illegal macros']}: "
              + "; ".join(names["illegal macro"][:5]))
    if figures["unrouted nets"]:
        judge("routing", f"{level} unrouted nets {figures['unrouted nets']}: "
              + " ".join(names["unrouted net"][:5]))
    if figures["unconnected supply"]:
        judge("supply", f"{level} instances with an unconnected supply {figures['unconnected supply']}: "
              + " ".join(names["unconnected supply instance"][:5]))
    if figures["placement faults"]:
        judge("placement", f"{level} placement faults {figures['placement faults']}")

    out.extend(failures)
    out.append(f"check_flow {'FAIL' if failures else 'PASS'} {level}")
    return out, 1 if failures else 0


def selftest():
    expectations = (
        ("good", 0, "check_flow PASS"),
        ("drc_violations", 1, "router DRC violations 3"),
        ("negative_hold", 1, "FF hold wns -3.4 ps"),
        ("pending_hold", 0, "PENDING tiu_lane_pair FF hold"),
        ("unrouted_net", 1, "unrouted nets 2"),
        ("unconnected_supply", 1, "unconnected supply 1"),
        ("illegal_macro", 1, "illegal macros 1"),
        ("no_end_marker", 1, "cut short"),
        ("truncated_timing", 1, "no line for FF setup, FF hold"),
        ("unparsed_timing", 1, "not understood"),
        ("no_final_checks", 1, "cannot read"),
    )
    misses = 0
    for name, expected, phrase in expectations:
        case = CASES / name
        pending = case / "pending" if (case / "pending").exists() else CASES / "pending"
        out, result = check("tiu_lane_pair", case, pending)
        good = result == expected and any(phrase in line for line in out)
        misses += not good
        print(f"{'PASS' if good else 'FAIL'} selftest {name}: exit {result}, expected {expected}")
        for line in out:
            if line.startswith(("FAIL", "PENDING")) or not good:
                print(f"    {line}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="?")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", choices=("eco", "change_order"), default="eco")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.level:
        parser.error("a level is needed")
    out, result = check(args.level, Path(args.build) / args.level / "reports", args.pending, args.stage)
    print("\n".join(out))
    return result


if __name__ == "__main__":
    sys.exit(main())
