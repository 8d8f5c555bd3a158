#!/usr/bin/env python3
# ============================================================================
# area_outline.py
# Core aspect, starting and final utilization
# ============================================================================

import argparse
import glob
import os
import re
import sys

ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
FILL = re.compile(r"^(FILLER|DECAP)")

CORE_BOX = re.compile(r"Core BBox: \(\s*(\S+)\s+(\S+)\s*\) \(\s*(\S+)\s+(\S+)\s*\)")
DESIGN_AREA = re.compile(r"^Design area (\d+(?:\.\d+)?) um\^2", re.M)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_floorplan(paths):
    """Core box and the last design area that the floorplan logs report."""
    core = area = None
    for path in paths:
        with open(path) as log:
            text = log.read()
        box = CORE_BOX.search(text)
        if box:
            core = [float(value) for value in box.groups()]
        areas = DESIGN_AREA.findall(text)
        if areas:
            area = float(areas[-1])
    if core is None or area is None:
        raise ValueError(f"no core box or design area in {' '.join(paths)}")
    return core, area


def cell_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        cell = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    cell = words[1]
                elif words[:1] == ["SIZE"] and cell:
                    sizes[cell] = float(words[1]) * float(words[3])
    return sizes


def placed_area(path, sizes):
    """Area of every placed instance but the fill cells."""
    with open(path) as file:
        text = file.read()
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    area = 0.0
    for master in re.findall(r"^\s*- \S+ (\S+)", section, re.M):
        if FILL.match(master):
            continue
        if master not in sizes:
            raise ValueError(f"{master} has no LEF size")
        area += sizes[master]
    return area


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Core aspect, starting and final utilization")
    parser.add_argument("--floorplan-logs", nargs="+", required=True, help="logs of the floorplan steps, in order")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()

    try:
        (left, bottom, right, top), start_area = read_floorplan(arguments.floorplan_logs)
        final_area = placed_area(arguments.def_file, cell_sizes(arguments.platform))
    except (OSError, ValueError) as error:
        print(f"FAIL  area and outline: {error}")
        return 1

    width = right - left
    height = top - bottom
    core_area = width * height
    aspect = width / height
    start = 100.0 * start_area / core_area
    final = 100.0 * final_area / core_area

    checks = [
        ("Core", f"{width:.2f} x {height:.2f} um", "wider east-west", width > height),
        ("Aspect", f"{aspect:.3f}", f"{ASPECT} within {100 * ASPECT_TOLERANCE:.0f}%",
         abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT),
        ("Starting utilization", f"{start:.1f}%", f"{UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE:.0f} points",
         abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE),
        ("Final utilization", f"{final:.1f}%", "reported", True),
    ]
    print(f"{'Item':<21}  {'Measured':<20}  {'Target':<22}  Result")
    for name, measured, target, passed in checks:
        print(f"{name:<21}  {measured:<20}  {target:<22}  {'PASS' if passed else 'FAIL'}")

    failed = [name.lower() for name, _, _, passed in checks if not passed]
    if failed:
        print(f"FAIL  area and outline: {', '.join(failed)} off target")
        return 1
    print(f"PASS  area and outline: core {width:.2f} x {height:.2f} um at {aspect:.3f}, "
          f"utilization {start:.1f}% at the floorplan and {final:.1f}% in {os.path.basename(arguments.def_file)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
