#!/usr/bin/env python3
# ============================================================================
# spare_clocked.py
# Writes spare_clocked.def, a spare flop clocked outside any chain
# ============================================================================

import argparse
import os

CHAINS = 16
ROW_STEP = 270
SITE = 54
GROUP = "spare_state_0"

# Role and cell of each spare, in the order the group is built
SPARES = [("flop0", "SDFHx1"), ("flop1", "SDFHx1"), ("gate", "ICGx1"), ("tielo", "TIELOx1"),
          ("inv0", "INVx1"), ("buf2", "BUFx2"), ("tiehi", "TIEHIx1"), ("inv1", "INVx1"),
          ("buf4", "BUFx4"), ("nand2", "NAND2x1"), ("nand2x2", "NAND2x2"), ("nor0", "NOR2x1"),
          ("nor1", "NOR2x1"), ("nand3", "NAND3x1"), ("aoi22", "AOI22x1"), ("oai22", "OAI22x1"),
          ("xor2", "XOR2x1")]
INPUTS = {"SDFHx1": ["CLK", "D", "SE", "SI"], "ICGx1": ["CLK", "ENA", "SE"], "TIELOx1": [],
          "TIEHIx1": [], "INVx1": ["A"], "BUFx2": ["A"], "BUFx4": ["A"], "NAND2x1": ["A", "B"],
          "NAND2x2": ["A", "B"], "NOR2x1": ["A", "B"], "NAND3x1": ["A", "B", "C"],
          "AOI22x1": ["A1", "A2", "B1", "B2"], "OAI22x1": ["A1", "A2", "B1", "B2"], "XOR2x1": ["A", "B"]}

HEADER = """\
# ============================================================================
# spare_clocked.def
# Sixteen one-flop chains and a spare flop clocked by clk
# ============================================================================

# Written by spare_clocked.py in this folder, so edit that and run it again.
# Every chain is whole and on its clock. Spare flop0 still has its clock on
# its group's tie net, while flop1 has its clock on clk as a fix would, has
# its other pins still tied and is in no chain, so the chain check must
# fail on flop1 alone.
"""


def net(name, pins):
    lines = [f"    - {name}"]
    for instance, pin in pins:
        lines.append(f"      ( {instance} {pin} )")
    return "\n".join(lines) + " + USE SIGNAL ;"


def main():
    parser = argparse.ArgumentParser(description="Writes spare_clocked.def")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "spare_clocked.def"))
    arguments = parser.parse_args()

    # Chain flops, one row each, the last chain on pclk
    flops = []
    for index in range(CHAINS):
        name = f"u_ctrl.count_q\\[{index}\\]$_SDFF_PP0_" if index < CHAINS - 1 else "u_apb.ready_q$_SDFF_PP0_"
        flops.append(name)
    components = [f"    - {flop} SDFHx1_ASAP7_75t_L + PLACED ( 20088 {2160 + row * ROW_STEP} ) "
                  f"{'FS' if row % 2 == 0 else 'N'} ;" for row, flop in enumerate(flops)]

    # Spare group along the first row
    x = 60048
    for role, cell in SPARES:
        components.append(f"    - {GROUP}_{role} {cell}_ASAP7_75t_L + FIXED ( {x} 2160 ) FS ;")
        x += 30 * SITE

    pins = []
    for index, name in enumerate(["clk", "pclk"] + [f"scan_in[{i}]" for i in range(CHAINS)]
                                 + [f"scan_out[{i}]" for i in range(CHAINS)]):
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                    f"      + PORT\n        + LAYER M5 ( -12 0 ) ( 12 84 )\n"
                    f"        + FIXED ( {2268 + index * 432} 42 ) N ;")

    nets = [net("clk", [("PIN", "clk")] + [(flop, "CLK") for flop in flops[:-1]] + [(f"{GROUP}_flop1", "CLK")]),
            net("pclk", [("PIN", "pclk"), (flops[-1], "CLK")])]
    for index, flop in enumerate(flops):
        nets.append(net(f"scan_in[{index}]", [("PIN", f"scan_in[{index}]"), (flop, "SI")]))
        nets.append(net(f"scan_out[{index}]", [(flop, "QN"), ("PIN", f"scan_out[{index}]")]))
    tied = [(f"{GROUP}_tielo", "L")]
    for role, cell in SPARES:
        tied += [(f"{GROUP}_{role}", pin) for pin in INPUTS[cell] if (role, pin) != ("flop1", "CLK")]
    nets.append(net(f"{GROUP}_low", tied))

    rows = [f"ROW ROW_{row} asap7sc7p5t 2160 {2160 + row * ROW_STEP} {'FS' if row % 2 == 0 else 'N'} "
            f"DO 3675 BY 1 STEP {SITE} 0 ;" for row in range(CHAINS)]
    text = [HEADER, "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN frg_slice ;",
            "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 202770 136080 ) ;", *rows,
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
            f"PINS {len(pins)} ;", *pins, "END PINS", f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    with open(arguments.output, "w") as output:
        output.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
