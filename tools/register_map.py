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

# Spare cells are named spare_<region>_<group>_<role>.
SPARE = re.compile(r"^spare_([a-z]+\d*)_(\d+)_[a-z0-9]+$")
SPARE_INSTANCE = re.compile(r"^\s*(\w+)\s+(spare_\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*\\?(.*?)\s*\)\s*(?=,|$)", re.S)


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


def tied_spares(text):
    """Spare flops whose clock pin is still on the net of their own group's TIELO."""
    cells = {name: (master, dict(PIN.findall(body))) for master, name, body in SPARE_INSTANCE.findall(text)}
    tied = set()
    for name, (master, pins) in cells.items():
        match = SPARE.match(name)
        if not match or not master.startswith("SDFH"):
            continue
        tie = cells.get(f"spare_{match.group(1)}_{match.group(2)}_tielo")
        if tie and tie[0].startswith("TIELO") and pins.get("CLK") and tie[1].get("L") == pins["CLK"]:
            tied.add(name)
    return tied


def netlist_flops(path, used):
    """Flops of the netlist, by register name without indices and cell suffix, and the spares left out."""
    with open(path) as file:
        text = file.read()

    # A spare flop has no RTL bit while its clock is tied. Once a fix clocks
    # it, it must match a register like any other flop, and a spare flop that
    # the fix lists is counted as the register that it names.
    spares = tied_spares(text)
    flops = collections.Counter()
    for _, instance in NETLIST_FLOP.findall(text):
        if instance in spares:
            continue
        name = re.sub(r"\$_\w+_$", "", instance.lstrip("\\"))
        name = used.get(name, name)
        flops[re.sub(r"(\[\d+\])+$", "", name)] += 1

    flop_names = {instance.lstrip("\\") for _, instance in NETLIST_FLOP.findall(text)}
    for spare in used:
        if spare in spares:
            raise ValueError(f"{spare} is listed as used, but its clock is on its group's tie net")
        if spare not in flop_names:
            raise ValueError(f"{spare} is listed as used, but is no flop of {path}")
    return flops, len(spares)


def used_spares(pairs):
    """Spare flops that a fix has used, each with the RTL register that it holds."""
    used = {}
    for pair in pairs:
        spare, _, register = pair.partition("=")
        if not SPARE.match(spare) or not register:
            raise ValueError(f"--used takes a spare flop and its register, as SPARE=REGISTER, not {pair}")
        used[spare] = register
    return used


def main():
    parser = argparse.ArgumentParser(description="RTL register bits against netlist flops")
    parser.add_argument("--reference", required=True, help="word-level reference written from the RTL")
    parser.add_argument("--netlist", required=True, help="placed or final netlist")
    parser.add_argument("--used", action="append", default=[], metavar="SPARE=REGISTER",
                        help="spare flop that a fix has clocked, matched as the RTL register that it holds")
    arguments = parser.parse_args()

    try:
        used = used_spares(arguments.used)
        reference = reference_registers(arguments.reference)
        netlist, spares = netlist_flops(arguments.netlist, used)
    except (OSError, ValueError) as error:
        print(f"FAIL  register map: {error}")
        return 1
    if not reference or not netlist:
        print("FAIL  register map: no registers found")
        return 1

    left_out = f"{spares} spare flops left out, their clock on their group's tie net"
    if used:
        left_out += f"; {len(used)} used spare flops matched as listed (" + \
            ", ".join(f"{spare} as {register}" for spare, register in sorted(used.items())) + ")"
    differences = sorted((name, reference.get(name, 0), netlist.get(name, 0))
                         for name in set(reference) | set(netlist) if reference.get(name, 0) != netlist.get(name, 0))
    for name, rtl_bits, flops in differences[:20]:
        print(f"      {name}: {rtl_bits} RTL bits, {flops} flops")
    if differences:
        print(f"FAIL  register map: {len(differences)} registers differ in bit count; {left_out}")
        return 1
    print(f"PASS  register map: {sum(reference.values())} RTL register bits in {len(reference)} registers, "
          f"each with one netlist flop of its name; {left_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
