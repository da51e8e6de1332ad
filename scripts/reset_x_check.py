#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import SRAM_MODELS, cell_models, def_to_verilog, simulate, simulator_command  # noqa: E402
from utilization import CASES, ROOT, run_cases  # noqa: E402

BENCH = ROOT / "tests" / "reset_x" / "tb_reset_x.sv"
RTL_LIST = ROOT / "rtl" / "files.f"
RTL_MODELS = sorted((ROOT / "rtl" / "sim").glob("*.sv"))

# Runs of the bench: name, log, the plusarg that selects its resets, label
RUNS = [
    ("time_zero", "reset_x", None, "both resets from time zero"),
    ("core_first", "reset_x_core_first", "+resets=core_first", "core first, then the register side"),
    ("together", "reset_x_together", "+resets=together", "both together for one reg_clk cycle"),
]


def read_pending(path):
    """The project's own rows of the pending list: key, then the reason."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#") and ":" not in fields[0]:
            rows[fields[0]] = line.strip()
    return rows


def read_list(path):
    """Files of a list, each found from the repository root or else from the
    list's own folder. Option lines pass through."""
    path = Path(path)
    entries = []
    for line in path.read_text().splitlines():
        line = line.split("//", 1)[0].split("#", 1)[0].strip()
        if not line:
            continue
        if line.startswith(("+", "-")):
            entries.append(line)
            continue
        for base in (ROOT, path.parent):
            candidate = (base / line).resolve()
            if candidate.is_file():
                entries.append(candidate)
                break
        else:
            raise FileNotFoundError(f"{path}: no file {line}")
    return entries


def run(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        if args.netlist:
            design = []
            for entry in args.netlist:
                if entry.endswith(".f"):
                    design += read_list(entry)
                elif entry.endswith(".def"):
                    converted = work / f"{Path(entry).stem}_{len(design)}.v"
                    def_to_verilog(entry, converted)
                    design.append(converted)
                else:
                    design.append(Path(entry).resolve())
            design = cell_models(work) + [path.resolve() for path in SRAM_MODELS] + design
            source = "netlist"
        elif args.rtl:
            design = [Path(path).resolve() for path in args.rtl]
            source = "given sources"
        else:
            design = read_list(RTL_LIST) + RTL_MODELS
            source = "RTL"
        missing = [str(path) for path in design if isinstance(path, Path) and not path.is_file()]
        if missing:
            raise FileNotFoundError(f"no file {missing[0]}")
        template = args.simulator or os.environ.get("SIMULATE", "")
        simulator_command(template, "", "")
        pending = read_pending(args.pending)
    except (OSError, ValueError) as error:
        print(f"reset_x: cannot run: {error}")
        return 1

    # A run that fails and whose key stands in the pending list is reported as
    # pending; a listed run that passes fails, so that its row is removed.
    kind = "netlist" if source == "netlist" else "rtl"
    print(f"reset_x: {source}, {len(design)} files")
    failed = []
    runs = [run for run in RUNS if run[0] in args.runs]
    for run_name, name, plusarg, label in runs:
        key = f"reset_x_{run_name}_{kind}"
        log = work / f"{name}.log"
        status, output = simulate(template, design + [BENCH] + ([plusarg] if plusarg else []), "tb_reset_x", log,
                                  args.timeout)
        for line in output.splitlines():
            if "RESET_X" in line or line.startswith(("UNKNOWN", "REGISTER")):
                print(line)
        passed = status == 0 and "RESET_X PASS" in output and "RESET_X FAIL" not in output
        if passed and key in pending:
            print(f"reset_x: {label}: FAIL (passes, but {key} is listed in {args.pending})")
            failed.append(label)
        elif passed:
            print(f"reset_x: {label}: pass")
        elif key in pending:
            print(f"reset_x: {label}: PENDING (simulator exit {status}, log {log}): {pending[key]}")
        else:
            print(f"reset_x: {label}: FAIL (simulator exit {status}, log {log})")
            failed.append(label)
    if failed:
        print(f"reset_x: FAIL ({len(failed)} of {len(runs)} runs: {', '.join(failed)})")
        return 1
    print(f"reset_x: PASS ({len(runs)} runs, none failed that is not listed as pending)")
    return 0


# SELF TEST
def window_case(work):
    """The RTL with WINDOW reset to 17, as sources for --rtl."""
    work.mkdir(parents=True, exist_ok=True)
    design = read_list(RTL_LIST) + RTL_MODELS
    for index, path in enumerate(design):
        if isinstance(path, Path) and path.name == "tiu_csr.sv":
            text = path.read_text()
            if text.count("window_q <= WINDOW_RESET;") != 1:
                raise ValueError(f"{path}: no single reset of window_q")
            changed = work / "tiu_csr.sv"
            changed.write_text(text.replace("window_q <= WINDOW_RESET;", "window_q <= WINDOW_RESET + 7'd1;"))
            design[index] = changed
            return [str(path) for path in design]
    raise ValueError("no tiu_csr.sv in the RTL list")


def selftest(args):
    work = Path(args.work).resolve()
    empty = work / "pending_empty"
    listed = work / "pending_time_zero"
    try:
        work.mkdir(parents=True, exist_ok=True)
        empty.write_text("")
        listed.write_text("reset_x_time_zero_rtl  a run that passes\n")
        window_sources = window_case(work / "window_case")
    except (OSError, ValueError) as error:
        print(f"reset_x: cannot make the WINDOW case: {error}")
        return 1
    cases = [
        ("RTL, resets from time zero", ["--runs", "time_zero"], 0, "RESET_X PASS"),
        ("flops without reset", ["--rtl", str(CASES / "reset_x_unknown.sv")], 1,
         "UNKNOWN in_ready"),
        ("WINDOW reset to 17", ["--runs", "time_zero", "--rtl"] + window_sources, 1,
         "REGISTER 02 reads 00000011"),
        ("missing netlist", ["--netlist", str(CASES / "no_such.v")], 1, "no file"),
        ("passing run listed as pending", ["--runs", "time_zero", "--pending", str(listed)], 1,
         "reset_x_time_zero_rtl is listed"),
    ]
    extra = ["--simulator", args.simulator] if args.simulator else []
    for index, case in enumerate(cases):
        if "--pending" not in case[1]:
            case[1].extend(["--pending", str(empty)])
        case[1].extend(extra + ["--work", str(work / f"case{index}")])
    return run_cases(cases, lambda argv: run(parser().parse_args(argv)))


def parser():
    options = argparse.ArgumentParser(description="Four-state reset run: no control output unknown after reset.")
    options.add_argument("--netlist", nargs="+", action="extend", default=[],
                         help="netlists (Verilog or DEF), or lists of them (.f), of the top and its partitions; "
                              "the kit's cell models and the SRAM models are added")
    options.add_argument("--rtl", nargs="+", action="extend", default=[],
                         help="sources to use in place of the RTL list")
    options.add_argument("--runs", nargs="+", choices=[run[0] for run in RUNS], default=[run[0] for run in RUNS],
                         help="runs of the bench, by their resets (default all)")
    options.add_argument("--work", default=str(ROOT / "build" / "checks" / "reset_x"), help="scratch folder")
    options.add_argument("--pending", default=str(ROOT / "signoff" / "pending"),
                         help="pending list whose rows reset_x_RUN_rtl or reset_x_RUN_netlist mark known misses")
    options.add_argument("--simulator", help="simulator command with {files} and {top}; default $SIMULATE")
    options.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    options.add_argument("--selftest", action="store_true", help="run the RTL and the cases in tests/cases/checks")
    return options


def main():
    args = parser().parse_args()
    if args.selftest:
        return selftest(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
