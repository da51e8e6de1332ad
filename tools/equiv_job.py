#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def top_module_span(text, top):
    start = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\s*[(;]", text, re.M)
    if not start:
        sys.exit(f"equiv_job.py: no module {top} in the netlist")
    end = re.search(r"^\s*endmodule\b", text[start.start():], re.M)
    if not end:
        sys.exit(f"equiv_job.py: module {top} has no endmodule")
    return start.start(), start.start() + end.start()


def remove_output(module, port):
    header_end = module.index(";") + 1
    header = module[:header_end]
    body = module[header_end:]
    if re.search(r"\b(input|output|inout)\b", header):
        sys.exit("equiv_job.py: the top module has an ANSI port list, which is not handled")

    # The name leaves the port list and the net stays as a wire.
    name = r"(?<![\w$\\])" + re.escape(port) + r"(?![\w$])"
    header = re.sub(r",\s*" + name + r"\s*(?=[,)])", "", header, count=1)
    header = re.sub(r"(?<=\()\s*" + name + r"\s*,\s*", "", header, count=1)
    if re.search(name, header):
        sys.exit(f"equiv_job.py: {port} could not be taken off the port list")

    body, count = re.subn(r"^(\s*)output\b(\s*(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + name + r"\s*;",
                          r"\1wire\2" + port + ";", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equiv_job.py: {port} is not declared as an output of the top module")
    return header + body


def drop_physical_cells(module, cells):
    # Taps and fillers have no pins and no function, and the libraries lack them.
    kept = []
    dropped = 0
    for line in module.split("\n"):
        match = re.match(r"\s*(\S+)\s+\S+\s*\(\s*\)\s*;\s*$", line)
        if match and match.group(1) in cells:
            dropped += 1
            continue
        kept.append(line)
    return "\n".join(kept), dropped


def write_netlist(args):
    text = Path(args.input).read_text()
    start, end = top_module_span(text, args.top)
    module = text[start:end]
    for port in args.remove_port:
        module = remove_output(module, port)
    module, dropped = drop_physical_cells(module, set(args.drop_cell))

    remaining = [cell for cell in args.drop_cell
                 if re.search(r"^\s*" + re.escape(cell) + r"\s", module, re.M)]
    if remaining:
        sys.exit(f"equiv_job.py: connected instances of {', '.join(remaining)} are left in the netlist")

    Path(args.output).write_text(text[:start] + module + text[end:])
    print(f"{args.output}: {', '.join(args.remove_port) or 'no port'} removed, {dropped} physical cells dropped")


def quoted(value):
    return "'" + value.replace("'", "''") + "'"


def listed(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


def mapped(items):
    pairs = (item.split("=", 1) for item in items)
    return "{" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}"


def write_job(args):
    lines = [
        "input_paths:",
        f"  - {listed([args.reference, args.boxes])}",
        f"  - {listed([args.netlist, args.boxes])}",
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        f"liberty_files: {listed(args.liberty)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
    ]
    if args.constant:
        lines.append(f"constants: {mapped(args.constant)}")

    # Several clocks
    if len(args.clock) > 1:
        lines.append("control_rule: off")

    if args.hints:
        lines.append(f"hints: {listed(args.hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: {quoted(args.report)}",
        f"log_file: {quoted(args.log)}",
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Inputs of the equivalence check: a netlist copy that it can compare, and the job file.")
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="copy a netlist without the given outputs and physical cells")
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--remove-port", action="append", default=[])
    netlist.add_argument("--drop-cell", action="append", default=[])
    netlist.add_argument("input")
    netlist.add_argument("output")
    netlist.set_defaults(run=write_netlist)

    job = commands.add_parser("job", help="write the job file")
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--boxes", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--liberty", nargs="+", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    job.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--wall", type=int, required=True, help="wall-clock budget in seconds")
    job.add_argument("--report", default="report.json")
    job.add_argument("--log", default="eqcheck.log")
    job.add_argument("-o", "--output", required=True)
    job.set_defaults(run=write_job)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
