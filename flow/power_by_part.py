#!/usr/bin/env python3
# ============================================================================
# power_by_part.py
# Sign-off power of the slice by part of the design
# ============================================================================

import argparse
import collections
import csv
import re
import sys

# Parts in the order of the specification's power table. A cell joins the
# first part whose test it meets.
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|clock_)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SLEW_BUFFER = re.compile(r"^(wire|max_cap|max_length|load_slew)")
SETUP_BUFFER = re.compile(r"^(rebuffer|split|remap|gate_)")

PARTS = [
    ("Lane flops",              lambda name, cell: name.startswith("g_lane[") and FLOP.match(cell)),
    ("Lane logic",              lambda name, cell: name.startswith("g_lane[") and not GATE.match(cell)),
    ("Clock gates",             lambda name, cell: GATE.match(cell)),
    ("Clock tree buffers",      lambda name, cell: CLOCK_BUFFER.match(name)),
    ("Tile flops",              lambda name, cell: name.startswith("g_tile[") and FLOP.match(cell)),
    ("Tile logic",              lambda name, cell: name.startswith("g_tile[")),
    ("Setup repair buffers",    lambda name, cell: SETUP_BUFFER.match(name)),
    ("Slew repair buffers",     lambda name, cell: SLEW_BUFFER.match(name)),
    ("Port buffers",            lambda name, cell: PORT_BUFFER.match(name)),
    ("Geometry unit",           lambda name, cell: name.startswith("u_geometry.")),
    ("State file",              lambda name, cell: name.startswith("u_state_file.")),
    ("Hold buffers",            lambda name, cell: HOLD_BUFFER.match(name)),
    ("Facet table, drain, control, input, APB, top", lambda name, cell: True),
]


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of the slice by part")
    parser.add_argument("--instances", required=True, help="the power check's table of instances")
    parser.add_argument("--allowance-mw", type=float, default=2.5, help="power allowed to each SRAM macro")
    arguments = parser.parse_args()

    cells = collections.Counter()
    power = collections.Counter()
    leakage = collections.Counter()
    macros = []
    rows = 0
    try:
        with open(arguments.instances) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                rows += 1
                name = row["instance"].replace("\\", "")
                cell = row["cell"]
                total = float(row["total_w"]) * 1e3
                if cell.startswith(("FILLER", "DECAP", "TAPCELL")) or name.startswith(("FILLER", "TAP_")):
                    if total > 0.0:
                        print(f"FAIL  power by part: physical cell {name} draws {total:.4f} mW")
                        return 1
                    continue
                if MACRO.match(cell):
                    macros.append((name, total))
                    continue
                for label, test in PARTS:
                    if test(name, cell):
                        cells[label] += 1
                        power[label] += total
                        leakage[label] += float(row["leakage_w"]) * 1e3
                        break
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  power by part: {arguments.instances}: {error}")
        return 1
    if rows == 0 or not macros:
        print(f"FAIL  power by part: {arguments.instances} holds no instances or no macros")
        return 1

    logic = sum(power.values())
    print(f"{'Part':<46} {'Cells':>7} {'mW':>7} {'leak mW':>8}")
    for label, _ in PARTS:
        print(f"{label:<46} {cells[label]:>7,} {power[label]:>7.2f} {leakage[label]:>8.3f}")
    print(f"{'Logic':<46} {sum(cells.values()):>7,} {logic:>7.2f} {sum(leakage.values()):>8.3f}")
    print()
    print(f"{'Macro':<46} {'own mW':>7} {'allowed':>8}")
    for name, total in sorted(macros):
        print(f"{name:<46} {total:>7.3f} {arguments.allowance_mw:>8.2f}")
    own = sum(total for _, total in macros)
    print(f"{'Macros':<46} {own:>7.2f} {arguments.allowance_mw * len(macros):>8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
