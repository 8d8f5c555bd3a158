#!/usr/bin/env python3
# ============================================================================
# outline_spares.py
# Frozen-die placement holding the planned spare groups alone
# ============================================================================

import argparse

GROUPS = 64
ROW_STEP = 270
SITE = 54
CORE_LEFT = 2160

PITCH = 25 * SITE

# Role and cell of each spare
SPARES = [("flop0", "SDFHx1"), ("flop1", "SDFHx1"), ("gate", "ICGx1"), ("tielo", "TIELOx1"), ("inv0", "INVx1"),
          ("buf2", "BUFx2"), ("tiehi", "TIEHIx1"), ("inv1", "INVx1"), ("buf4", "BUFx4"), ("nand2", "NAND2x1"),
          ("nand2x2", "NAND2x2"), ("nor0", "NOR2x1"), ("nor1", "NOR2x1"), ("nand3", "NAND3x1"),
          ("aoi22", "AOI22x1"), ("oai22", "OAI22x1"), ("xor2", "XOR2x1")]


def main():
    parser = argparse.ArgumentParser(description="Frozen-die placement holding the planned spare groups alone")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # One group a row, its cells at the widest cell's pitch
    components = []
    for group in range(GROUPS):
        y = CORE_LEFT + group * ROW_STEP
        for index, (role, cell) in enumerate(SPARES):
            components.append(f"    - spare_west_{group}_{role} {cell}_ASAP7_75t_L + FIXED "
                              f"( {CORE_LEFT + index * PITCH} {y} ) N ;")

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN frg_slice ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 202770 136080 ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "END DESIGN"]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
