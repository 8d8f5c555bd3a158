#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# Share of SLVT cells in a layout or netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 35.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
def masters(path):
    """Master of every instance, from the COMPONENTS of a DEF or the cells of a netlist."""
    with open(path) as file:
        text = file.read()
    if path.endswith(".def"):
        start = text.index("\nCOMPONENTS")
        section = text[start:text.index("END COMPONENTS", start)]
        return re.findall(r"^\s*- \S+ (\S+)", section, re.M)
    return [master for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M)
            if master != "module"]


def flavour(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return FLAVOURS.get(match.group(1), match.group(1)) if match else None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a layout or netlist")
    parser.add_argument("layout", help="placed or routed DEF, or a netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest share, in percent")
    arguments = parser.parse_args()

    try:
        cells = [master for master in masters(arguments.layout) if not PHYSICAL_ONLY.match(master)]
    except (OSError, ValueError) as error:
        print(f"FAIL  SLVT share: {error}")
        return 1

    counts = Counter(flavour(master) for master in cells if flavour(master))
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  SLVT share: no standard cells in {arguments.layout}")
        return 1

    print(f"{'Flavour':<8}  {'Cells':>7}  {'Share':>6}")
    for name, count in counts.most_common():
        print(f"{name:<8}  {count:>7}  {100.0 * count / total:>5.1f}%")
    print(f"{'Total':<8}  {total:>7}")

    share = 100.0 * counts["SLVT"] / total
    result = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{result}  SLVT share: {share:.1f}% of {total} standard cells, at most {arguments.limit:.0f}%")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
