#!/usr/bin/env python3
"""Write sized copies of the Murphi models, or run them with one rule broken."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

VALUE_ERROR = "uniform value differs from program order"
WINDOW_ERROR = 'invariant "window" failed'
BUFFER_ERROR = "broadcast into a full instruction buffer"


def late_results(extra):
    """Edits that put extra registers on the ur_ path after the partition input."""
    last = extra - 1
    shift = "".join("  ur_late[%d] := ur_late[%d];\n" % (i, i - 1) for i in range(last, 0, -1))
    return [
        ("  ur_input: result_t;            -- partition ur_ register\n",
         "  ur_input: result_t;            -- partition ur_ register\n"
         "  ur_late: array [0..%d] of result_t;\n" % last),
        ("  clear_result(ur_input);\n",
         "  clear_result(ur_input);\n  for i: 0..%d do\n    clear_result(ur_late[i]);\n  end;\n" % last),
        ("  age_result(ur_input, g, x);\n",
         "  age_result(ur_input, g, x);\n  for i: 0..%d do\n    age_result(ur_late[i], g, x);\n  end;\n" % last),
        ("& !ur_spine.valid & !ur_input.valid;",
         "& !ur_spine.valid & !ur_input.valid & forall i: 0..%d do !ur_late[i].valid end;" % last),
        ("  if ur_input.valid then\n    for l: lane_t do\n      if lane_group[l] = ur_input.group then\n"
         "        copy[l][ur_input.reg] := ur_input.value;\n      end;\n    end;\n  end;\n"
         "  ur_input := ur_spine;",
         "  if ur_late[%d].valid then\n    for l: lane_t do\n      if lane_group[l] = ur_late[%d].group then\n"
         "        copy[l][ur_late[%d].reg] := ur_late[%d].value;\n      end;\n    end;\n  end;\n"
         % (last, last, last, last)
         + shift + "  ur_late[0] := ur_input;\n  ur_input := ur_spine;"),
    ]

# MUTANTS
# Each breaks one rule of a sized model, whose verifier must then stop with
# the expected message. Anything else counts as missed.
# (name, run, expected message, [(text, replacement), ...])
MUTANTS = [
    ("uniform-write-ignores-records", "group_w1", VALUE_ERROR, [
        ("  case UNIFORM_WRITE:\n    return !scalar_valid & !record_valid[g][x];",
         "  case UNIFORM_WRITE:\n    return !scalar_valid;")]),
    ("block-start-clears-records", "group_w1", VALUE_ERROR, [
        ("procedure block_start(g: group_t);\nbegin\n  for x: ureg_t do\n    tagged[g][x] := false;\n",
         "procedure block_start(g: group_t);\nbegin\n  for x: ureg_t do\n    tagged[g][x] := false;\n"
         "    record_valid[g][x] := false;\n    undefine record_age[g][x];\n")]),
    ("reader-before-scalar-result", "group_w1", VALUE_ERROR, [
        ("    return has_room(g)\n      & !(tagged[g][x] & scalar_valid & scalar_group = g & scalar_reg = x);",
         "    return has_room(g);")]),
    ("broadcast-passes-result", "group_w1", VALUE_ERROR, [
        ("\n    & !(result[l].valid & result[l].passes = 0)", ""),
        ("    if result[l].valid then\n      result[l].passes := result[l].passes - 1;",
         "    if result[l].valid & result[l].passes > 0 then\n      result[l].passes := result[l].passes - 1;")]),
    ("destination-uniform-not-recorded", "group_w1", VALUE_ERROR, [
        ("  if e.kind = COPY then\n    record_valid[g][x] := true;",
         "  if e.kind = COPY & o = LANE_READ then\n    record_valid[g][x] := true;")]),
    ("grant-without-free-entry", "group_w1", BUFFER_ERROR, [
        ("outstanding[l] < DEPTH end;", "outstanding[l] <= DEPTH end;")]),
    ("hold-one-late", "group_w2", WINDOW_ERROR, [
        ("hold[l] := m - outstanding[l] >= WINDOW;", "hold[l] := m - outstanding[l] > WINDOW;")]),
    ("hold-not-released-at-start", "group_w1", WINDOW_ERROR, [
        ("    outstanding[l] := outstanding[l] - 1;\n    update_holds(group_of(l));",
         "    outstanding[l] := outstanding[l] - 1;")]),
    ("load-without-request-credit", "split", "request sent with no credit", [
        ("\n    & (!next_is_load(l) | request_credits > 0)", "")]),
    ("record-cleared-one-late", "group_w1", 'invariant "no record outlives its reader" failed', [
        ("      if most_outstanding(g) <= record_age[g][x] then",
         "      if most_outstanding(g) < record_age[g][x] then")]),
    # The rule of the first plan: the write waits for the instruction after
    # the reader. The record invariant moves with it, so that only the
    # deadlock check is left to catch it.
    ("write-waits-for-next-instruction", "group_w1", "deadlock", [
        ("      if most_outstanding(g) <= record_age[g][x] then",
         "      if most_outstanding(g) < record_age[g][x] then"),
        ("    !record_valid[g][x] | most_outstanding(g) > record_age[g][x]",
         "    !record_valid[g][x] | most_outstanding(g) >= record_age[g][x]")]),

    ("map-write-keeps-tags", "pipeline", VALUE_ERROR, [
        ("      slowest[h] := 0;\n      sent[h] := 0;\n"
         "      for r: ureg_t do\n        tagged[h][r] := false;\n      end;",
         "      slowest[h] := 0;\n      sent[h] := 0;")]),
    ("map-write-while-busy", "pipeline", 'invariant "a lane holds only broadcasts of its group" failed', [
        ("  rule \"map write\"\n    quiet\n", "  rule \"map write\"\n    true\n")]),
    ("slowest-runs-ahead", "pipeline", 'invariant "slowest position behind the sent count" failed', [
        ("    if !sits & slowest[h] != sent[h] then", "    if !sits then")]),
    ("grant-twice-running", "pipeline", 'invariant "one buffer write in two cycles" failed', [
        ("    next_grant[h] := leaving[h] = 0\n      & distance(", "    next_grant[h] := distance(")]),
    # Without the buffer-port check, to show what the count of the leaving
    # broadcast protects.
    ("grant-twice-without-count", "pipeline", 'invariant "slowest position behind the sent count" failed', [
        ("    next_grant[h] := leaving[h] = 0\n      & distance((sent[h] + leaving[h]) % SPAN, slowest[h]) < DEPTH;",
         "    next_grant[h] := distance(sent[h], slowest[h]) < DEPTH;"),
        ("invariant \"one buffer write in two cycles\"\n  !(", "invariant \"one buffer write in two cycles\"\n  true | !(")]),
    ("start-gap-below-round-trip", "pipeline", WINDOW_ERROR, [
        ("  START_GAP: 5;", "  START_GAP: 3;")]),
    ("no-sweep", "pipeline", 'invariant "records stay in range" failed', [
        ("        if passed(slowest[h], record_count[h][r]) then",
         "        if false then")]),
    ("result-path-seven-cycles", "pipeline", VALUE_ERROR, late_results(4)),
    # The lanes never start, so no record ages. The verifier skips the
    # liveness check once a cover is missed, so that cover goes.
    ("window-zero-kept", "pipeline", 'liveness property "head instruction leaves" violated', [
        ("function window(): 1..3;\nbegin\n  if WINDOW_WRITE = 0 then\n    return 1;\n  end;",
         "function window(): 0..3;\nbegin"),
        ("cover \"a record at the end of its range\"", "cover \"a record at the end of its range\" true |")]),
]


def apply_edits(text, edits, where):
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            raise SystemExit("%s: expected one match, found %d:\n%s" % (where, count, old))
        text = text.replace(old, new)
    return text


def set_constants(text, assignments, where):
    for assignment in assignments:
        name, value = assignment.split("=", 1)
        pattern = re.compile(r"^(  %s: )[^;]*;" % re.escape(name), re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + value + ";", text)
        if count != 1:
            raise SystemExit("%s: constant %s found %d times" % (where, name, count))
    return text


def variant(arguments):
    with open(arguments.source) as source:
        text = source.read()
    text = set_constants(text, arguments.constants, arguments.source)
    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


def run_mutant(name, run, expected, edits, arguments):
    directory = os.path.join(arguments.build, "mutants")
    os.makedirs(directory, exist_ok=True)
    base = os.path.join(directory, name)
    with open(os.path.join(arguments.build, run + ".m")) as source:
        text = apply_edits(source.read(), edits, name)
    with open(base + ".m", "w") as output:
        output.write(text)

    commands = [
        shlex.split(arguments.rumur) + ["--output", base + ".c", base + ".m"],
        shlex.split(arguments.cc) + ["-o", base, base + ".c"],
    ]
    for command in commands:
        if subprocess.run(command, stdout=subprocess.DEVNULL).returncode != 0:
            return "build failed", 0.0
    began = time.time()
    try:
        result = subprocess.run([base], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout, text=True)
    except subprocess.TimeoutExpired:
        return "timed out", time.time() - began
    seconds = time.time() - began
    with open(base + ".log", "w") as log:
        log.write(result.stdout)
    if result.returncode != 0 and expected in result.stdout:
        return "caught", seconds
    return "missed", seconds


def mutants(arguments):
    chosen = [entry for entry in MUTANTS if not arguments.only or entry[0] in arguments.only]
    if not chosen:
        raise SystemExit("no mutant named %s" % " ".join(arguments.only))
    failures = 0
    for name, run, expected, edits in chosen:
        outcome, seconds = run_mutant(name, run, expected, edits, arguments)
        print("%-36s %-9s %-13s %6.1f s  %s" % (name, run, outcome, seconds, expected))
        sys.stdout.flush()
        if outcome != "caught":
            failures += 1
    print("%d caught, %d missed" % (len(chosen) - failures, failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sized = commands.add_parser("variant")
    sized.add_argument("source")
    sized.add_argument("output")
    sized.add_argument("constants", nargs="*")
    broken = commands.add_parser("mutants")
    broken.add_argument("--build", required=True)
    broken.add_argument("--rumur", required=True)
    broken.add_argument("--cc", required=True)
    broken.add_argument("--timeout", type=float, default=900)
    broken.add_argument("--only", nargs="*", default=[])
    arguments = parser.parse_args()
    if arguments.command == "variant":
        return variant(arguments)
    return mutants(arguments)


if __name__ == "__main__":
    sys.exit(main())
