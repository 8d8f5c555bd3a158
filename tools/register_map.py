#!/usr/bin/env python3
# ============================================================================
# register_map.py
# RTL register bits against netlist flops, by name
# ============================================================================

import argparse
import collections
import re
import sys

REFERENCE_REGISTER = re.compile(r"\\\$(?:s?dff\w*|adff\w*)\s+#\((.*?)\)\s+\S+\s+\((.*?)\);", re.S)
NETLIST_FLOP = re.compile(r"^\s*((?:SDFH|DFFH|DFFL|SDFL)\w+)\s+(\S+)\s*\(", re.M)


def reference_registers(path):
    """Bits of each register of the reference, by the name of its output."""
    with open(path) as file:
        text = file.read()
    bits = collections.Counter()
    for parameters, pins in REFERENCE_REGISTER.findall(text):
        width = re.search(r"WIDTH\(32'd(\d+)\)", parameters)
        output = re.search(r"\.Q\((.*?)\)\s*(?:,|$)", pins, re.S)
        if not width or not output:
            raise ValueError(f"unparsed register in {path}: {pins[:80]}")
        name = re.sub(r"\s+", "", output.group(1)).lstrip("\\")
        # Registers are compared by their name without indices, so that a word
        # written in parts, such as one clock-gated slice a facet, and an
        # array of words each count as one register
        name = re.sub(r"(\[\d+(?::\d+)?\])+$", "", name)
        bits[name] += int(width.group(1))
    return bits


def netlist_flops(path):
    """Flops of the netlist, by register name without indices and cell suffix."""
    with open(path) as file:
        text = file.read()
    flops = collections.Counter()
    for _, instance in NETLIST_FLOP.findall(text):
        name = re.sub(r"\$_\w+_$", "", instance.lstrip("\\"))
        flops[re.sub(r"(\[\d+\])+$", "", name)] += 1
    return flops


def main():
    parser = argparse.ArgumentParser(description="RTL register bits against netlist flops")
    parser.add_argument("--reference", required=True, help="word-level reference written from the RTL")
    parser.add_argument("--netlist", required=True, help="placed or final netlist")
    arguments = parser.parse_args()

    try:
        reference = reference_registers(arguments.reference)
        netlist = netlist_flops(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL  register map: {error}")
        return 1
    if not reference or not netlist:
        print("FAIL  register map: no registers found")
        return 1

    differences = sorted((name, reference.get(name, 0), netlist.get(name, 0))
                         for name in set(reference) | set(netlist) if reference.get(name, 0) != netlist.get(name, 0))
    for name, rtl_bits, flops in differences[:20]:
        print(f"      {name}: {rtl_bits} RTL bits, {flops} flops")
    if differences:
        print(f"FAIL  register map: {len(differences)} registers differ in bit count")
        return 1
    print(f"PASS  register map: {sum(reference.values())} RTL register bits in {len(reference)} registers, "
          f"each with one netlist flop of its name")
    return 0


if __name__ == "__main__":
    sys.exit(main())
