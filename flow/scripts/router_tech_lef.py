#!/usr/bin/env python3
"""The router's copy of the kit's technology LEF, with M3's line-end rule.

The ASAP7 design rule manual (section 3.12, M1-M3 design rules) asks 25 nm
between an edge of 36 nm or less and an edge longer than 36 nm (rule S.2).
The kit's LEF gives the router a line-end rule only for edges under 25 nm,
with 18 nm of space and only beside a parallel edge, so the router leaves
21 nm between a wire's side and the 34 nm side of a power via's M3 pad. On
M3 this copy makes every edge under 37 nm a line end that keeps 25 nm, with
no parallel-edge condition; the end-to-end space stays 31 nm.

Only the rule's text changes: layers, vias and geometry are the kit's, so
that a GDS streamed with this copy is the one streamed with the kit's. The
file is written only when its content changes, so that make sees no new date
on an unchanged copy. It fails unless M3's rule is found once, as expected.
"""

import argparse
import re
import sys
from pathlib import Path

KIT_RULE = ('" SPACING 0.018 ENDOFLINE 0.025 WITHIN 0.0125 ENDTOEND 0.031\n'
            ' PARALLELEDGE 0.025 WITHIN 0.02 ; "')
ROUTER_RULE = '" SPACING 0.025 ENDOFLINE 0.037 WITHIN 0.0125 ENDTOEND 0.031 ; "'


def edit(text):
    match = re.search(r"\nLAYER M3\n(.*?)\nEND M3\n", text, re.S)
    if not match:
        raise ValueError("no LAYER M3 block")
    block = match.group(1)
    if block.count(KIT_RULE) != 1:
        raise ValueError("M3's LEF58_SPACING line-end rule is not the kit's as expected")
    new_block = block.replace(KIT_RULE, ROUTER_RULE)
    return text[:match.start(1)] + new_block + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = edit(Path(args.source).read_text())
    except (OSError, ValueError) as error:
        print(f"router_tech_lef.py: {error}", file=sys.stderr)
        return 1
    out = Path(args.out)
    if out.is_file() and out.read_text() == text:
        return 0
    out.parent.mkdir(parents=True, exist_ok=True)
    temporary = out.with_suffix(".tmp")
    temporary.write_text(text)
    temporary.replace(out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
