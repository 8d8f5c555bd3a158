#!/usr/bin/env python3
# ============================================================================
# hold_change.py
# Change of hold slack from the tree to the routed wires
# ============================================================================

import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            scene, endpoint, slack = line.rstrip("\n").split("\t")
            slacks[(scene, endpoint)] = float(slack)
    return slacks


def main():
    if len(sys.argv) != 3:
        print("usage: hold_change.py TREE.tsv FINAL.tsv")
        return 1
    try:
        tree = read(sys.argv[1])
        final = read(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL  hold change: {error}")
        return 1
    print(f"{'corner':<7} {'ends':>7} {'median':>8} {'10th':>8} {'1st':>8} {'0.1th':>8} {'worst':>8}  (ps, routed less tree)")
    found = False
    for scene in ("slow", "fast"):
        # Only ends near the margin matter, and ends that the tree had far
        # above it are left out.
        changes = sorted(final[key] - tree[key] for key in tree
                         if key[0] == scene and key in final and tree[key] < 30.0)
        if not changes:
            continue
        found = True

        def at(share):
            return changes[min(len(changes) - 1, int(share * len(changes)))]
        print(f"{scene:<7} {len(changes):>7,} {statistics.median(changes):>8.1f} {at(0.10):>8.1f} "
              f"{at(0.01):>8.1f} {at(0.001):>8.1f} {changes[0]:>8.1f}")
    if not found:
        print("FAIL  hold change: no endpoint in both stages")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
