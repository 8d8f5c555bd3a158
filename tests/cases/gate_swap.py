#!/usr/bin/env python3
# ============================================================================
# gate_swap.py
# Netlist copy with one AND gate made an OR
# ============================================================================

import argparse
import re
import sys

# The first AND2 of tile 0, or of another unit that --scope names, is made
# an OR2 of the same pins, so the copy differs from the source only where
# the two inputs disagree.
SCOPE = r"\g_tile[0].u_tile."
FROM_CELL = "AND2x2_ASAP7_75t_L"
TO_CELL = "OR2x2_ASAP7_75t_L"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scope", default=SCOPE, help="instance prefix of the gate, as the netlist escapes it")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    pattern = re.compile(r"^(\s*)" + re.escape(FROM_CELL) + r"(\s+" + re.escape(args.scope) + r"\S*)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"gate_swap: no {FROM_CELL} under {args.scope} in {args.netlist}")

    changed = text[:match.start()] + match.group(1) + TO_CELL + match.group(2) + text[match.end():]
    with open(args.output, "w") as output:
        output.write(changed)
    print(f"gate_swap: {match.group(2).strip()} is now {TO_CELL}")


if __name__ == "__main__":
    main()
