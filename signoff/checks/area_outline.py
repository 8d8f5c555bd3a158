#!/usr/bin/env python3
# ============================================================================
# area_outline.py
# Frozen outline, core aspect, starting and final utilization
# ============================================================================

import argparse
import glob
import os
import re
import sys

DIE_WIDTH = 202.77
DIE_HEIGHT = 136.08
CORE_MARGIN = 2.16
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
UTILIZATION = 54.0
FILL = re.compile(r"^(FILLER|DECAP)")
SPARE = re.compile(r"^spare_")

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


def die_box(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    box = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not box:
        raise ValueError("no UNITS or DIEAREA in the DEF")
    return [int(value) / int(units.group(1)) for value in box.groups()]


def placed_area(text, sizes):
    """Area of every placed instance but the fill cells, and the spare cells' count and area among them."""
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    area = spare_area = 0.0
    spares = 0
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section, re.M):
        if FILL.match(master):
            continue
        if master not in sizes:
            raise ValueError(f"{master} has no LEF size")
        area += sizes[master]
        if SPARE.match(name):
            spare_area += sizes[master]
            spares += 1
    return area, spares, spare_area


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Frozen outline, core aspect, starting and final utilization")
    parser.add_argument("--floorplan-logs", nargs="+", required=True, help="logs of the floorplan steps, in order")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()

    try:
        (left, bottom, right, top), start_area = read_floorplan(arguments.floorplan_logs)
        with open(arguments.def_file) as file:
            text = file.read()
        die = die_box(text)
        final_area, spares, spare_area = placed_area(text, cell_sizes(arguments.platform))
    except (OSError, ValueError) as error:
        print(f"FAIL  area and outline: {error}")
        return 1

    width = right - left
    height = top - bottom
    core_area = width * height
    aspect = width / height
    # The spare groups are made after global placement, so the floorplan's
    # design area lacks them, and they are added to it from the layout.
    floorplan = 100.0 * start_area / core_area
    start = 100.0 * (start_area + spare_area) / core_area
    final = 100.0 * final_area / core_area

    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    margins = [left - die[0], bottom - die[1], die[2] - right, die[3] - top]

    checks = [
        ("Die", f"{die_width:.2f} x {die_height:.2f} um", f"{DIE_WIDTH} x {DIE_HEIGHT} um, frozen",
         abs(die_width - DIE_WIDTH) < 0.001 and abs(die_height - DIE_HEIGHT) < 0.001 and die[:2] == [0.0, 0.0]),
        ("Core margin", f"{min(margins):.2f} to {max(margins):.2f} um", f"{CORE_MARGIN} um on every side",
         all(abs(margin - CORE_MARGIN) < 0.001 for margin in margins)),
        ("Core", f"{width:.2f} x {height:.2f} um", "wider east-west", width > height),
        ("Aspect", f"{aspect:.3f}", f"{ASPECT} within {100 * ASPECT_TOLERANCE:.0f}%",
         abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT),
        ("Floorplan utilization", f"{floorplan:.1f}%", "reported", True),
        ("Spare cells", f"{spare_area:.1f} um2", f"{spares} cells, counted at start", True),
        ("Starting utilization", f"{start:.1f}%", f"at most {UTILIZATION:.1f}%, spares in",
         round(start, 1) <= UTILIZATION),
        ("Final utilization", f"{final:.1f}%", "reported", True),
    ]
    print(f"{'Item':<21}  {'Measured':<20}  {'Target':<28}  Result")
    for name, measured, target, passed in checks:
        print(f"{name:<21}  {measured:<20}  {target:<28}  {'PASS' if passed else 'FAIL'}")

    failed = [name.lower() for name, _, _, passed in checks if not passed]
    if failed:
        print(f"FAIL  area and outline: {', '.join(failed)} off target")
        return 1
    print(f"PASS  area and outline: core {width:.2f} x {height:.2f} um at {aspect:.3f}, utilization {start:.1f}% "
          f"at the start ({floorplan:.1f}% at the floorplan and {spares} spare cells) and {final:.1f}% in "
          f"{os.path.basename(arguments.def_file)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
