#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Verilog models of a netlist's cells, from Liberty
# ============================================================================

import argparse
import gzip
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
QUOTED = re.compile(r"\"[^\"]*\"")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
TOKEN = re.compile(r"[A-Za-z_]\w*|[01]|[!()*&+|^']|\S")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(paths, wanted):
    """Pins, state groups and clock-gate kind of each wanted cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            stack = []
            cell = None
            for line in liberty:
                group = GROUP.match(line)
                attribute = ATTRIBUTE.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "state": []} if name in wanted else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and len(stack) == 3:
                        current = None
                        if kind == "pin":
                            current = cell["pins"].setdefault(name, {})
                        elif kind in ("ff", "latch"):
                            current = {"kind": kind, "names": [word.strip() for word in name.split(",")]}
                            cell["state"].append(current)
                elif attribute and cell is not None:
                    key, value = attribute.groups()
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["clock_gate"] = value.strip()
                    elif len(stack) == 3 and current is not None:
                        current[key] = value.strip()

                closes = QUOTED.sub("", line).count("}")
                if closes:
                    del stack[-closes:]
    return cells


def expression(text):
    """A Liberty function in Verilog operators."""
    tokens = TOKEN.findall(text)
    words = []
    previous = None
    for token in tokens:
        if token == "'":
            raise ValueError(f"postfix inversion in '{text}' is not supported")
        operand_start = token not in ("*", "&", "+", "|", "^", ")")
        if previous is not None and previous not in ("!", "*", "&", "+", "|", "^", "(") and operand_start:
            words.append("&")
        words.append({"!": "~", "*": "&", "+": "|", "1": "1'b1", "0": "1'b0"}.get(token, token))
        previous = token
    return " ".join(words).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
def model(name, cell):
    pins = cell["pins"]
    outputs = [pin for pin, info in pins.items() if info.get("direction") == "output"]
    inputs = [pin for pin, info in pins.items() if info.get("direction") == "input"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")

    gate = cell.get("clock_gate")
    if gate:
        if gate not in ("latch_posedge", "latch_posedge_precontrol"):
            raise ValueError(f"{name}: clock gate kind {gate} is not supported")
        clock = next(pin for pin, info in pins.items() if info.get("clock_gate_clock_pin") == "true")
        enables = [pin for pin, info in pins.items()
                   if info.get("clock_gate_enable_pin") == "true" or info.get("clock_gate_test_pin") == "true"]
        output = next(pin for pin, info in pins.items() if info.get("clock_gate_out_pin") == "true")
        lines += ["  reg enable;",
                  f"  always @* if (!{clock}) enable = {' | '.join(enables)};",
                  f"  assign {output} = {clock} & enable;",
                  "endmodule"]
        return "\n".join(lines)

    for state in cell["state"]:
        if state["kind"] != "ff" or "clear" in state or "preset" in state:
            raise ValueError(f"{name}: only flops without set or reset are supported")
        true_name, inverted_name = state["names"]
        clock = state["clocked_on"].strip()
        edge = f"negedge {clock[1:].strip()}" if clock.startswith("!") else f"posedge {clock}"
        lines.append(f"  reg {true_name};")
        if any(inverted_name in TOKEN.findall(pins[pin].get("function", "")) for pin in outputs):
            lines.append(f"  wire {inverted_name} = ~{true_name};")
        lines.append(f"  always @({edge}) {true_name} <= {expression(state['next_state'])};")

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Verilog models of a netlist's cells, from Liberty")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="modules modelled elsewhere")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    defined = set(re.findall(r"^\s*module\s+(\S+)", text, re.M))
    used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M))
    used -= defined | set(arguments.skip) | {"module"}

    cells = read_liberty(arguments.liberty, used)
    missing = sorted(used - set(cells))
    if missing:
        print(f"cell_models: no Liberty cell for {' '.join(missing)}", file=sys.stderr)
        return 1

    try:
        models = [model(name, cells[name]) for name in sorted(cells)]
    except ValueError as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as output:
        output.write("// Generated by signoff/checks/cell_models.py from the kit's Liberty files\n")
        output.write("`timescale 1ns/1ps\n\n")
        output.write("\n\n".join(models) + "\n")
    print(f"cell_models: {len(cells)} cells written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
