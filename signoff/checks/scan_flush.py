#!/usr/bin/env python3
# ============================================================================
# scan_flush.py
# Scan shift patterns, their judgement and a broken chain
# ============================================================================

import argparse
import random
import re
import sys

CHAINS = 16
MARGIN = 64
MATCH_LENGTH = 32

# Spare cells are named spare_<region>_<group>_<role>.
SPARE = re.compile(r"^spare_([a-z]+\d*)_(\d+)_[a-z0-9]+$")
SPARE_INSTANCE = re.compile(r"^\s*(\w+)\s+(spare_\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*\\?(.*?)\s*\)\s*(?=,|$)", re.S)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_chains(path):
    """Chains as written by the stitching: clock, flops and inversion at the end."""
    chains = {}
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if not line.startswith(" "):
                index = int(words[0])
                chains[index] = {"clock": words[1], "length": int(words[2]), "flops": [], "inverted": False}
            else:
                chains[index]["flops"].append(words[1])
                chains[index]["inverted"] = words[2] == "yes"
    return chains


def scan_flops(netlist):
    """Scan flops of the netlist, and the spare flops among them whose clock is still tied."""
    with open(netlist) as file:
        text = file.read()
    flops = {name.lstrip("\\") for name in re.findall(r"^\s*SDFH\w+\s+(\S+)\s*\(", text, re.M)}

    # A spare flop's clock stays on its own group's TIELO until a fix uses it,
    # and only then must it join a chain.
    cells = {name: (master, dict(PIN.findall(body))) for master, name, body in SPARE_INSTANCE.findall(text)}
    tied = set()
    for name, (master, pins) in cells.items():
        match = SPARE.match(name)
        if not match or not master.startswith("SDFH"):
            continue
        tie = cells.get(f"spare_{match.group(1)}_{match.group(2)}_tielo")
        if tie and tie[0].startswith("TIELO") and pins.get("CLK") and tie[1].get("L") == pins["CLK"]:
            tied.add(name)
    return flops - tied, tied


def pattern(chain, cycles):
    """Bits for one chain, seeded by its index so that no two chains carry the same."""
    generator = random.Random(chain)
    return [generator.randint(0, 1) for _ in range(cycles)]


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def stimulus(arguments):
    chains = read_chains(arguments.chains)
    cycles = max(chain["length"] for chain in chains.values()) + MARGIN
    bits = [pattern(index, cycles) for index in range(CHAINS)]
    with open(arguments.output, "w") as output:
        for cycle in range(cycles):
            output.write("".join(str(bits[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
    print(cycles)
    return 0


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def measure(sent, seen):
    """Smallest shift and polarity at which the output repeats the input."""
    for shift in range(len(seen) - MATCH_LENGTH + 1):
        for inverted in (False, True):
            if all(seen[cycle] == str(sent[cycle - shift] ^ inverted) for cycle in range(shift, len(seen))):
                return shift, inverted
    return None, None


def check(arguments):
    chains = read_chains(arguments.chains)
    with open(arguments.response) as response:
        lines = [line.strip() for line in response if line.strip()]
    cycles = max(chain["length"] for chain in chains.values()) + MARGIN
    faults = []
    if len(lines) != cycles:
        faults.append(f"the simulation recorded {len(lines)} of {cycles} cycles")

    flops, spares = scan_flops(arguments.netlist)
    listed = {flop for chain in chains.values() for flop in chain["flops"]}
    if flops != listed:
        clocked = sorted(flop for flop in flops - listed if SPARE.match(flop))
        named = f" ({len(clocked)} of them spare flops with a clock: {', '.join(clocked[:4])})" if clocked else ""
        faults.append(f"{len(flops - listed)} scan flops of the netlist are in no chain{named}, "
                      f"{len(listed - flops)} listed flops are not in the netlist")
    excused = f"{len(spares)} spare flops excused, their clock on their group's tie net"

    # A spare flop that a fix has clocked and listed is a member like any other
    members = sorted(flop for flop in flops & listed if SPARE.match(flop))
    if members:
        excused += f"; {len(members)} spare flops in a chain ({', '.join(members[:4])})"

    print(f"{'Chain':>5}  {'Clock':<5}  {'Flops':>5}  {'Shift':>5}  {'Inverted':<8}  Result")
    failed = []
    for index in range(CHAINS):
        chain = chains.get(index)
        if chain is None:
            print(f"{index:>5}  {'-':<5}  {'-':>5}  {'-':>5}  {'-':<8}  FAIL  not in the chain list")
            failed.append(index)
            continue
        seen = [line[CHAINS - 1 - index] if len(line) == CHAINS else "x" for line in lines]
        shift, inverted = measure(pattern(index, cycles), seen) if len(lines) == cycles else (None, None)
        passed = (shift == chain["length"] == len(chain["flops"]) and inverted == chain["inverted"])
        if not passed:
            failed.append(index)
        note = "" if shift is not None else "  output never repeats the input"
        print(f"{index:>5}  {chain['clock']:<5}  {chain['length']:>5}  {'-' if shift is None else shift:>5}  "
              f"{'yes' if chain['inverted'] else 'no':<8}  {'PASS' if passed else 'FAIL'}{note}")

    total = sum(chain["length"] for chain in chains.values())
    if failed:
        faults.append(f"{len(failed)} of {CHAINS} chains failed ({' '.join(map(str, failed))})")
    if faults:
        print(f"FAIL  scan flush: {'; '.join(faults)}; {excused}")
        return 1
    print(f"PASS  scan flush: {CHAINS} chains, {total} flops, {cycles} shift cycles; {excused}")
    return 0


# ----------------------------------------------------------------------------
# Broken chain
# ----------------------------------------------------------------------------
def break_chain(arguments):
    """Leaves the scan input of the middle flop of one chain unconnected."""
    chains = read_chains(arguments.chains)
    flops = chains[arguments.chain]["flops"]
    flop = flops[len(flops) // 2]
    with open(arguments.netlist) as file:
        text = file.read()
    start = re.search(r"\s\\?" + re.escape(flop) + r"\s+\(", text)
    if not start:
        print(f"scan_flush: {flop} is not in {arguments.netlist}", file=sys.stderr)
        return 1
    end = text.index(";", start.end())
    instance, count = re.subn(r"\.SI\(.*?\)(?=\s*[,)])", ".SI()", text[start.start():end], count=1)
    if count != 1:
        print(f"scan_flush: {flop} has no SI connection", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.write(text[:start.start()] + instance + text[end:])
    print(f"scan_flush: SI of {flop}, flop {len(flops) // 2} of chain {arguments.chain}, left open")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift patterns, their judgement and a broken chain")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("stimulus", help="write the shift pattern, print the cycle count")
    command.add_argument("--chains", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=stimulus)

    command = commands.add_parser("check", help="judge the recorded scan outputs")
    command.add_argument("--chains", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--response", required=True)
    command.set_defaults(run=check)

    command = commands.add_parser("break", help="copy a netlist with one chain cut")
    command.add_argument("--chains", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=break_chain)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  scan flush: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
