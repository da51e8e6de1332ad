#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Copy a netlist with one gate changed into another of the same pins, "
                "as a bad input that the equivalence check must refuse.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--cell", default="AND2x2_ASAP7_75t_L", help="cell of the gate to change")
parser.add_argument("--into", default="OR2x2_ASAP7_75t_L", help="cell that replaces it")
parser.add_argument("--index", type=int, default=0, help="which instance of the cell, counted from the top of the file")
args = parser.parse_args()

text = Path(args.netlist).read_text()
gates = list(re.finditer(r"^(\s*)" + re.escape(args.cell) + r"(\s+)(\S+)", text, re.M))
if len(gates) <= args.index:
    sys.exit(f"change_gate.py: {args.netlist} has {len(gates)} instances of {args.cell}")

gate = gates[args.index]
changed = text[:gate.start()] + gate.group(1) + args.into + gate.group(2) + gate.group(3) + text[gate.end():]
Path(args.output).write_text(changed)
print(f"{args.output}: instance {gate.group(3)} changed from {args.cell} to {args.into}")
