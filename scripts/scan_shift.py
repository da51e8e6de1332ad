#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from utilization import CASES, ROOT, def_statements, run_cases  # noqa: E402

BENCH = ROOT / "tests" / "scan_shift" / "tb_scan_shift.sv"
SRAM_MODELS = [ROOT / "rtl" / "sim" / "fakeram_256x64.sv", ROOT / "rtl" / "sim" / "fakeram7_128x64.sv"]
THRESHOLDS = ("R", "L", "SL")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PATTERN_BITS = 256


# CELL MODELS
def kit_model_dir():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    return Path(platform) / "verilog" / "stdcell"


def cell_models(work):
    """The kit's cell models, one set a threshold, renamed from the RVT set
    that the kit ships. Each flop and latch output gets 10 ps, so that data
    launched at a clock edge never races a clock that reaches the next flop
    through more zero-delay gates. The kit's own reimplementations of three
    flops are left out, since they repeat the full models."""
    source = kit_model_dir()
    kit_files = sorted(source.glob("asap7sc7p5t_*.v")) + [source / "empty.v"]
    missing = [str(path) for path in kit_files if not path.is_file()]
    if len(kit_files) < 6 or missing:
        raise FileNotFoundError(f"cell models not found in {source}")
    folder = work / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for path in kit_files:
        text = path.read_text(errors="replace")
        text = re.sub(r"^(\s*buf\s*)\((Q|QN)\s*,", r"\1#(0.01) (\2,", text, flags=re.M)
        for threshold in THRESHOLDS:
            copy = folder / f"{path.stem}_{threshold}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            written.append(copy)
    return written


# NETLIST FROM DEF
def escaped(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def split_bus(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name.replace("\\", ""))
    if match:
        return match.group(1), int(match.group(2))
    return name.replace("\\", ""), None


def port_term(name):
    base, bit = split_bus(name)
    return escaped(base) + ("" if bit is None else f"[{bit}]")


def def_to_verilog(def_path, out_path):
    """Write a flat Verilog netlist of a DEF's components and signal nets."""
    design_name = None
    components = {}
    ports = {}
    nets = []
    for section, words in def_statements(def_path):
        if section is None and words[0] == "DESIGN":
            design_name = words[1]
        elif section == "COMPONENTS" and words[0] == "-":
            components[words[1]] = words[2]
        elif section == "PINS" and words[0] == "-":
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            if use in ("POWER", "GROUND"):
                continue
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            ports[words[1]] = direction
        elif section == "NETS" and words[0] == "-":
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            nets.append((words[1], connections))
    if design_name is None or not components:
        raise ValueError(f"{def_path}: no design or no components")
    instances = {name.replace("\\", "") for name in components}

    buses = defaultdict(dict)
    for name, direction in ports.items():
        base, bit = split_bus(name)
        buses[base][bit] = direction
    lines = [f"module {design_name} ({', '.join(escaped(base) for base in buses)});"]
    for base, bits in buses.items():
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[next(iter(bits.values()))]
        if None in bits:
            lines.append(f"  {direction} {escaped(base)};")
        else:
            lines.append(f"  {direction} [{max(bits)}:0] {escaped(base)};")

    # A net on a port takes the port's name; a second port on it is assigned.
    pins = defaultdict(lambda: defaultdict(dict))
    for net_name, connections in nets:
        on_ports = sorted((pin for owner, pin in connections if owner == "PIN"),
                          key=lambda pin: ports.get(pin, "INPUT") != "INPUT")
        if on_ports:
            wire = port_term(on_ports[0])
            for other in on_ports[1:]:
                lines.append(f"  assign {port_term(other)} = {wire};")
        else:
            wire = escaped(net_name)
            lines.append(f"  wire {wire};")
        for owner, pin in connections:
            if owner == "PIN":
                continue
            if owner not in components:
                raise ValueError(f"{def_path}: net {net_name} names unknown component {owner}")
            base, bit = split_bus(pin)
            pins[owner][base][bit] = wire

    for instance, master in components.items():
        connected = pins.get(instance, {})
        if not connected and PHYSICAL.match(master):
            continue
        terms = []
        for base, bits in connected.items():
            if None in bits:
                terms.append(f".{base}({bits[None]})")
            else:
                members = [bits.get(bit, "1'bz") for bit in range(max(bits), -1, -1)]
                terms.append(f".{base}({{{', '.join(members)}}})")
        lines.append(f"  {master} {escaped(instance)} ({', '.join(terms)});")
    lines.append("endmodule")
    Path(out_path).write_text("\n".join(lines) + "\n")
    sizes = {base: (next(iter(bits.values())), None if None in bits else max(bits) + 1) for base, bits in buses.items()}
    return design_name, sizes, instances


def verilog_ports(path, top):
    """Ports of a netlist's module, and the names of the instances in it."""
    text = Path(path).read_text(errors="replace")
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if match is None:
        raise ValueError(f"{path}: no module {top}")
    instances = {name.lstrip("\\") for name in
                 re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", match.group(1), flags=re.M)}
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?"
                                         r"\s*([^;]+);", match.group(1)):
        size = None
        if width:
            high, low = (int(v) for v in re.findall(r"\d+", width))
            size = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip().lstrip("\\").strip()] = (kind.upper(), size)
    if not ports:
        raise ValueError(f"{path}: module {top} has no ports")
    return ports, instances


# CHAINS
def read_chains(path, offset=0):
    """Chains of a stitching report: port, clock and ordered flops."""
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)\s*$", line)
        if match:
            current = int(match.group(1)) + offset
            if current in chains:
                raise ValueError(f"{path}: chain {current} listed twice")
            chains[current] = {"clock": match.group(2), "length": int(match.group(3)), "flops": []}
        elif line.startswith("  ") and current is not None and line.strip():
            chains[current]["flops"].append(line.strip())
        elif line.strip():
            raise ValueError(f"{path}: cannot read line '{line.strip()}'")
    if not chains:
        raise ValueError(f"{path}: no chains")
    for port, chain in chains.items():
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            raise ValueError(f"{path}: chain {port} gives length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
    return chains


# BENCH
def write_wrapper(work, top, ports, chains):
    clocks = sorted({chain["clock"] for chain in chains.values()})
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise ValueError(f"{top} has no port {name}")
    width = ports["scan_in"][1] or 1
    if (ports["scan_out"][1] or 1) != width:
        raise ValueError(f"{top}: scan_in and scan_out differ in width")
    outside = [port for port in chains if port >= width]
    if outside:
        raise ValueError(f"chains {outside} lie outside scan_in[{width - 1}:0]")
    unlisted = [port for port in range(width) if port not in chains]
    if unlisted:
        raise ValueError(f"scan ports {unlisted} have no chain in the list")

    terms = []
    for name, (direction, _) in ports.items():
        if name in clocks:
            terms.append(f".{escaped(name)}(clk)")
        elif name in ("scan_en", "scan_in", "scan_out"):
            terms.append(f".{name}({name})")
        elif direction == "INPUT":
            terms.append(f".{escaped(name)}('0)")
        else:
            terms.append(f".{escaped(name)}()")
    missing = [clock for clock in clocks if clock not in ports]
    if missing:
        raise ValueError(f"{top} has no clock port {', '.join(missing)}")

    lengths = ", ".join(str(chains[port]["length"]) for port in range(width))
    wrapper = work / "scan_dut.sv"
    wrapper.write_text(
        "package scan_shift_chains;\n"
        f"  localparam int PORTS = {width};\n"
        f"  localparam int PATTERN = {PATTERN_BITS};\n"
        f"  localparam int LENGTH [PORTS] = '{{{lengths}}};\n"
        "endpackage\n\n"
        "module scan_dut (\n"
        "  input  logic clk,\n"
        "  input  logic scan_en,\n"
        f"  input  logic [{width - 1}:0] scan_in,\n"
        f"  output logic [{width - 1}:0] scan_out\n"
        ");\n"
        f"  {top} u_level ({', '.join(terms)});\n"
        "endmodule\n")
    return wrapper


def simulator_command(template, files, top):
    if not template:
        raise ValueError("no simulator command: set SIMULATE (see tools/) or give --simulator")
    return [word.format(files=files, top=top) for word in shlex.split(template)]


def simulate(template, files, top, log, timeout):
    """Run a bench from a file list; the output is kept in the log."""
    file_list = log.with_suffix(".f")
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    command = simulator_command(template, str(file_list), top)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=log.parent)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\ntimed out after {timeout} s\n"
        status = None
    except OSError as error:
        output, status = f"cannot start {command[0]}: {error}\n", None
    log.write_text(output)
    return status, output


def run(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        chains = {}
        for entry in args.chains:
            path, _, offset = entry.partition("@")
            for port, chain in read_chains(path, int(offset or 0)).items():
                if port in chains:
                    raise ValueError(f"chain {port} given twice")
                chains[port] = chain

        netlist = Path(args.netlist)
        if netlist.suffix == ".def":
            converted = work / f"{netlist.stem}.v"
            top, ports, instances = def_to_verilog(netlist, converted)
            netlist_files = [converted]
        else:
            top = args.top
            if top is None:
                raise ValueError("name the netlist's module with --top")
            ports, instances = verilog_ports(netlist, top)
            netlist_files = [netlist.resolve()]
        for extra in map(Path, args.extra):
            if extra.suffix == ".def":
                converted = work / f"{extra.stem}_extra.v"
                def_to_verilog(extra, converted)
                netlist_files.append(converted)
            else:
                netlist_files.append(extra.resolve())

        absent = [flop for chain in chains.values() for flop in chain["flops"]
                  if flop.replace("\\", "") not in instances]
        if absent and not args.extra:
            raise ValueError(f"{len(absent)} listed flops are not in the netlist, first {absent[0]}")

        wrapper = write_wrapper(work, top, ports, chains)
        files = cell_models(work) + [path.resolve() for path in SRAM_MODELS] + netlist_files + [wrapper, BENCH]
        template = args.simulator or os.environ.get("SIMULATE", "")
        simulator_command(template, "", "")
    except (OSError, ValueError) as error:
        print(f"scan_shift: cannot run: {error}")
        return 1

    for port in sorted(chains):
        chain = chains[port]
        print(f"chain {port} on {chain['clock']}: {chain['length']} flops, "
              f"{'inverting' if chain['length'] % 2 else 'not inverting'}")
    status, output = simulate(template, files, "tb_scan_shift", work / "scan_shift.log", args.timeout)
    summary = [line for line in output.splitlines() if line.startswith(("SCAN_SHIFT", "MISMATCH", "CHAIN"))]
    print("\n".join(summary))
    good = status == 0 and "SCAN_SHIFT PASS" in output and "SCAN_SHIFT FAIL" not in output
    if not good:
        print(f"scan_shift: FAIL (simulator exit {status}, log {work / 'scan_shift.log'})")
    else:
        print("scan_shift: PASS")
    return 0 if good else 1


# SELF TEST
def selftest(args):
    folder = CASES / "scan"
    work = Path(args.work).resolve()
    netlist = str(folder / "pair.def")
    cases = [
        ("good chains", [netlist, "--chains", str(folder / "chains_good.txt")], 0, "SCAN_SHIFT PASS: 2 chains"),
        ("chain one flop short", [netlist, "--chains", str(folder / "chains_short.txt")], 1,
         "MISMATCH chain 0 comes out after 3 edges, inverted"),
        ("broken stitch", [str(folder / "pair_broken.def"), "--chains", str(folder / "chains_good.txt")], 1,
         "MISMATCH chain 1 length 2"),
        ("unlisted scan port", [netlist, "--chains", str(folder / "chains_missing.txt")], 1,
         "scan ports [1] have no chain"),
        ("missing netlist", [str(folder / "no_such.def"), "--chains", str(folder / "chains_good.txt")], 1,
         "No such file"),
    ]
    extra = ["--simulator", args.simulator] if args.simulator else []
    for index, case in enumerate(cases):
        case[1].extend(extra + ["--work", str(work / f"case{index}")])
    return run_cases(cases, lambda argv: run(parser().parse_args(argv)))


def parser():
    options = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    options.add_argument("netlist", nargs="?", help="stitched netlist, Verilog or DEF")
    options.add_argument("--chains", action="append", default=[], metavar="FILE[@OFFSET]",
                         help="chain list that the stitching wrote; OFFSET moves its port numbers")
    options.add_argument("--top", help="module of a Verilog netlist")
    options.add_argument("--extra", nargs="+", action="extend", default=[],
                         help="more netlist files, such as the partitions under a top")
    options.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_shift"), help="scratch folder")
    options.add_argument("--simulator", help="simulator command with {files} and {top}; default $SIMULATE")
    options.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    options.add_argument("--selftest", action="store_true", help="run the cases in tests/cases/checks/scan")
    return options


def main():
    args = parser().parse_args()
    if args.selftest:
        return selftest(args)
    if not args.netlist or not args.chains:
        print("scan_shift: give a netlist and its chain list")
        return 1
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
