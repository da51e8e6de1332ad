#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from utilization import CASES, def_statements, run_cases  # noqa: E402

SLVT_LIMIT = 28.0                               # percent of standard cells at each level
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Taps, fill and decap cells hold no logic, so they are left out of the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam", "specify", "endspecify", "primitive", "endprimitive",
            "initial", "always", "function", "endfunction", "task", "endtask", "logic", "timeunit", "timeprecision"}


# NETLISTS
def def_masters(path):
    counts = Counter()
    for section, words in def_statements(path):
        if section == "COMPONENTS" and words[0] == "-" and len(words) > 2:
            counts[words[2]] += 1
    return counts


def verilog_masters(path, top=None):
    """Leaf masters of a Verilog netlist, counted through the modules that the
    file defines. A module that it does not define is a leaf."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    order = []
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1).lstrip("\\")
        modules[name] = instances(match.group(2))
        order.append(name)
    if not modules:
        raise ValueError(f"{path}: no module")
    if top is None:
        used = {master for body in modules.values() for master in body}
        roots = [name for name in order if name not in used]
        if len(roots) != 1:
            raise ValueError(f"{path}: {len(roots)} top modules, name one with --top")
        top = roots[0]
    if top not in modules:
        raise ValueError(f"{path}: no module {top}")

    flat = {}

    def expand(name, trail):
        if name in flat:
            return flat[name]
        if name in trail:
            raise ValueError(f"{path}: module {name} instantiates itself")
        counts = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in expand(master, trail | {name}).items():
                    counts[leaf] += count * leaf_count
            else:
                counts[master] += count
        flat[name] = counts
        return counts

    return expand(top, frozenset())


def instances(body):
    counts = Counter()
    for statement in body.split(";"):
        match = re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s*(#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                         statement, flags=re.S)
        if match and match.group(1) not in KEYWORDS:
            counts[match.group(1).lstrip("\\")] += 1
    return counts


# SHARE
def vt_mix(counts):
    by_vt = Counter()
    physical = Counter()
    other = Counter()
    for master, count in counts.items():
        threshold = THRESHOLD.search(master)
        if threshold is None:
            other[master] += count
        elif PHYSICAL.match(master):
            physical[master] += count
        else:
            by_vt[threshold.group(1)] += count
    return by_vt, physical, other


def run(args):
    try:
        path = Path(args.netlist)
        if path.suffix == ".def":
            counts = def_masters(path)
        else:
            counts = verilog_masters(path, args.top)
    except (OSError, ValueError) as error:
        print(f"vt_mix: cannot count: {error}")
        return 1
    by_vt, physical, other = vt_mix(counts)
    total = sum(by_vt.values())
    if total == 0:
        print(f"vt_mix: no standard cells found in {args.netlist}")
        return 1

    lines = [f"netlist {args.netlist}", f"standard cells {total}"]
    for vt in ("SL", "L", "R"):
        lines.append(f"{NAMES[vt]:<5} {by_vt[vt]:8d}  {100.0 * by_vt[vt] / total:5.1f}%")
    lines.append(f"left out: {sum(physical.values())} tap, fill and decap cells")
    if other:
        described = ", ".join(f"{count} {name}" for name, count in sorted(other.items()))
        lines.append(f"left out, not standard cells: {described}")
    share = 100.0 * by_vt["SL"] / total
    good = share <= SLVT_LIMIT
    lines.append(f"SLVT share {share:.1f}%, limit {SLVT_LIMIT:g}%: {'PASS' if good else 'FAIL'}")
    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 0 if good else 1


# SELF TEST
def selftest():
    cases = [
        ("placed DEF under the limit", [str(CASES / "util_good.def")], 0, "SLVT share 6.7%, limit 28%: PASS"),
        ("netlist over the limit", [str(CASES / "vt_slvt_heavy.v")], 1, "SLVT share 40.0%, limit 28%: FAIL"),
        ("netlist with no cells", [str(CASES / "vt_empty.v")], 1, "no standard cells"),
        ("missing file", [str(CASES / "no_such.v")], 1, "No such file"),
    ]
    return run_cases(cases, lambda argv: run(parser().parse_args(argv)))


def parser():
    options = argparse.ArgumentParser(description="Share of SLVT, LVT and RVT standard cells at one level.")
    options.add_argument("netlist", nargs="?", help="DEF (its COMPONENTS) or Verilog netlist of one level")
    options.add_argument("--top", help="top module of a Verilog netlist, if the file holds several roots")
    options.add_argument("--report", help="also write the report here")
    options.add_argument("--selftest", action="store_true", help="run the cases in tests/cases/checks")
    return options


def main():
    args = parser().parse_args()
    if args.selftest:
        return selftest()
    if not args.netlist:
        print("vt_mix: no netlist given")
        return 1
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
