#!/usr/bin/env python3
# ============================================================================
# unit_cells.py
# Placed cells of the slice by unit
# ============================================================================

import argparse
import collections
import re
import sys

# Cells of the units that synthesis keeps as modules carry the instance path.
# The APB unit, the facet table and the top level are flattened, so their
# gates carry only a generated name (_1234_).
UNITS = [
    ("Input",                      ("u_vis_in.",)),
    ("Geometry",                   ("u_geometry.",)),
    ("Control",                    ("u_ctrl.",)),
    ("Lane 0",                     ("g_lane[0].",)),
    ("Lane 1",                     ("g_lane[1].",)),
    ("State file",                 ("u_state_file.",)),
    ("Tiles",                      ("g_tile[",)),
    ("Drain",                      ("u_drain.",)),
    ("APB, facet table, top level", ("u_apb.", "u_facet_table.", "u_reset_sync.")),
]
GENERATED = re.compile(r"^_\d+_$")

# Cells that the layout adds, by the names the flow gives them
ADDED = [
    ("Hold buffers",               re.compile(r"^hold\d+$")),
    ("Clock tree",                 re.compile(r"^(clkbuf_|clkload|clock_)")),
    ("Port and repair buffers",    re.compile(r"^(rebuffer|split|input|output|remap|wire|max_cap|max_length|gate_|load_slew)")),
    ("Scan enable buffers",        re.compile(r"^scan_en_")),
    ("Spare cells",                re.compile(r"^spare_")),
    ("Taps",                       re.compile(r"^TAP_")),
]
PHYSICAL = ("FILLER", "DECAP")


def components(path):
    with open(path) as file:
        text = file.read()
    start = text.find("\nCOMPONENTS")
    if start < 0:
        raise ValueError(f"no COMPONENTS in {path}")
    section = text[start:text.index("END COMPONENTS", start)]
    return [(name.replace("\\", ""), master) for name, master in re.findall(r"^\s*- (\S+) (\S+)", section, re.M)]


def classify(name, master):
    if master.startswith(PHYSICAL):
        return None
    if master.startswith("TAPCELL"):
        return "Taps"
    for label, prefixes in UNITS:
        if name.startswith(prefixes):
            return label
    if GENERATED.match(name):
        return UNITS[-1][0]
    for label, pattern in ADDED:
        if pattern.match(name):
            return label
    return "Other"


def main():
    parser = argparse.ArgumentParser(description="Placed cells of the slice by unit")
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    try:
        cells = components(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL  unit cells: {error}")
        return 1

    counts = collections.Counter()
    macros = 0
    for name, master in cells:
        if master.startswith("fakeram"):
            macros += 1
            continue
        unit = classify(name, master)
        if unit:
            counts[unit] += 1

    order = [label for label, _ in UNITS] + [label for label, _ in ADDED] + ["Other"]
    print(f"{'Unit':<30} {'Cells':>7}")
    for label in order:
        if counts[label]:
            print(f"{label:<30} {counts[label]:>7,}")
    print(f"{'Placed cells':<30} {sum(counts.values()):>7,}")
    print(f"{'Placed cells, taps aside':<30} {sum(counts.values()) - counts['Taps']:>7,}")
    print(f"{'SRAM macros':<30} {macros:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
