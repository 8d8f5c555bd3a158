#!/usr/bin/env python3
# ============================================================================
# area_by_kind.py
# Standard-cell area of the slice by unit and kind
# ============================================================================

import argparse
import collections
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = f"{FLOW_HOME}/platforms/asap7"
RESULTS = "flow/results/asap7/frg_slice/base"
CORE_AREA = 198.45 * 131.76

# ----------------------------------------------------------------------------
# Units and kinds
# ----------------------------------------------------------------------------
UNITS = ["u_vis_in", "u_geometry", "u_state_file", "g_lane[0]", "g_lane[1]", "tiles", "u_drain",
         "u_ctrl", "u_apb", "u_facet_table", "synchronizers", "other"]
CORDIC = "u_geometry.u_cordic"
TILES = 8
SYNCHRONIZER = re.compile(r"(^|\.)u_\w*sync\.")

# Modules of the synthesis report and the units that they hold
MODULES = {"frg_vis_in": ["u_vis_in"], "frg_geometry": ["u_geometry"], "frg_state_file": ["u_state_file"],
           "frg_lane": ["g_lane[0]", "g_lane[1]"], "frg_tile": ["tiles"], "frg_drain": ["u_drain"],
           "frg_ctrl": ["u_ctrl"], "frg_slice": ["u_apb", "u_facet_table", "synchronizers", "other"]}

SELECTS = {"$mux", "$pmux", "$bmux", "$shiftx", "$demux", "$bwmux"}
ARITHMETIC = {"$fa", "$add", "$sub", "$mul", "$macc", "$macc_v2", "$alu", "$lcu", "$neg", "$lt", "$le",
              "$gt", "$ge", "$div", "$mod", "$divfloor", "$modfloor", "$pow"}
SHIFTS = {"$shl", "$shr", "$sshl", "$sshr", "$shift"}
GATES = ["$and", "$or", "$xor", "$xnor", "$not", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor",
         "$reduce_bool", "$logic_and", "$logic_or", "$logic_not"]
NO_LOGIC = {"$scopeinfo", "$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair"}

OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
GENERATED = re.compile(r"^_\d+_$")

# Synthesis names a flop after the kind of register it came from, and one
# with an enable (DFFE, SDFFE) was given a hold multiplexer.
ENABLED = re.compile(r"\$_S?DFFC?E_")


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    return path


def unit_of(path):
    if SYNCHRONIZER.search(path):
        return "synchronizers"
    if path.startswith("g_tile["):
        return "tiles"
    for unit in UNITS:
        if path.startswith(unit + "."):
            return unit
    return None


# ----------------------------------------------------------------------------
# Cell sizes
# ----------------------------------------------------------------------------
def cell_areas():
    areas = {}
    lefs = glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*L_1x_*.lef") + [f"{PLATFORM}/lef/fakeram_256x64.lef"]
    for lef in map(need, lefs):
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                              open(lef).read(), re.M | re.S):
            areas[name] = float(width) * float(height)
    return areas


# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    cells = {}
    for master, name, body in re.findall(r"^\s+(\w+)\s+(\\?\S+)\s*\((.*?)\);", open(need(path)).read(), re.M | re.S):
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S):
            pins[pin] = [net.strip() for net in nets.strip("{}").split(",") if net.strip()]
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        raise Failure(f"no cells in {path}")
    return cells


def module_areas(path):
    areas = collections.Counter()
    sections = re.split(r"^=== (.+) ===$", open(need(path)).read(), flags=re.M)
    for module, text in zip(sections[1::2], sections[2::2]):
        found = re.search(r"Chip area for module '\\\S+': ([\d.]+)", text)
        if found:
            macros = sum(float(area) for area in re.findall(r"^\s+\d+\s+([\d.]+)\s+fakeram", text, re.M))
            areas[re.sub(r"(\$\d+|__\w+)$", "", module)] += float(found.group(1)) - macros
    if not areas:
        raise Failure(f"no modules in {path}")
    return areas


def generated_owners(cells):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append(name)

    def fanout(name):
        pins = cells[name][1]
        return [load for pin in OUTPUT_PINS & pins.keys() for net in pins[pin] for load in loads[net]]

    def fanin(name):
        pins = cells[name][1]
        return [drivers[net] for pin in pins.keys() - OUTPUT_PINS for net in pins[pin] if net in drivers]

    def reach(start, step):
        units, seen, todo = set(), set(), [start]
        while todo:
            for other in step(todo.pop()):
                if other not in seen:
                    seen.add(other)
                    if GENERATED.match(other) and not cells[other][0].startswith("DFF"):
                        todo.append(other)
                    else:
                        units.add(unit_of(other))
        return units

    # Synthesis flattens the register units into the top, so their gates are
    # named _N_. A gate goes to the register unit that it feeds, or else to
    # the one that it reads (the facet table's read port feeds the geometry).
    owners = {}
    for name in cells:
        if GENERATED.match(name):
            claimed = reach(name, fanout) & {"u_apb", "u_facet_table"}
            if len(claimed) != 1:
                claimed = reach(name, fanin) & {"u_apb", "u_facet_table"}
            owners[name] = max(claimed) if claimed else "other"
    return owners


def hold_gates(cells):
    inverted = collections.defaultdict(set)
    for master, pins in cells.values():
        if master.startswith(("INV", "BUF")):
            inverted[pins["A"][0]].add(pins["Y"][0])
    drivers = {pins["Y"][0]: name for name, (master, pins) in cells.items() if "Y" in pins}

    # The hold gate is the gate at D that takes the flop's output back.
    gates, bits = set(), collections.Counter()
    for name, (master, pins) in cells.items():
        if master.startswith("DFF") and ENABLED.search(name) and pins["D"][0] in drivers:
            gate = drivers[pins["D"][0]]
            inputs = {net for pin, nets in cells[gate][1].items() if pin != "Y" for net in nets}
            if inputs & ({pins["QN"][0]} | inverted[pins["QN"][0]]):
                gates.add(gate)
                bits[unit_of(name)] += 1
    return gates, bits


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
def read_components(path):
    text = open(need(path)).read()
    start = text.find("\nCOMPONENTS")
    if start < 0:
        raise Failure(f"no COMPONENTS in {path}")
    section = text[start:text.index("END COMPONENTS", start)]
    return [(name.replace("\\", ""), master) for name, master in re.findall(r"^\s*- (\S+) (\S+)", section, re.M)]


def design_area(path):
    found = re.search(r"^Design area ([\d.]+) um\^2", open(need(path)).read(), re.M)
    if not found:
        raise Failure(f"no design area in {path}")
    return float(found.group(1))


# ----------------------------------------------------------------------------
# Cells by unit and kind
# ----------------------------------------------------------------------------
def tally(instances, areas, owners, holds):
    rows = collections.defaultdict(collections.Counter)
    for name, master in instances:
        if master not in areas:
            raise Failure(f"no size for {master}")
        if master.startswith("fakeram"):
            rows["macros"]["area"] += areas[master]
            continue
        unit = unit_of(name) or owners.get(name, "other")
        kind = ("flops" if master.startswith(("DFF", "SDF")) else "clock gates" if master.startswith("ICG")
                else "taps" if master.startswith("TAPCELL") else "hold" if name in holds else "logic")
        for row in [rows[unit]] + ([rows[CORDIC]] if name.startswith(CORDIC + ".") else []):
            row["cells"] += 1
            row["area"] += areas[master]
            row[kind] += areas[master]
            row[kind + " cells"] += 1
            row[master] += 1
            row["enabled"] += kind == "flops" and bool(ENABLED.search(name))
    for unit in UNITS:
        if not rows[unit]["cells"]:
            raise Failure(f"unit {unit} matches no cells")
    return rows


# ----------------------------------------------------------------------------
# Second synthesis of the RTL
# ----------------------------------------------------------------------------
# The seed buffer's arrays have a write clock a field, which memory mapping
# refuses, so arrays are read as registers from the start. Enables and
# resets stay as multiplexers, and adders built of gates become $fa cells.
ELABORATE = """\
read_slang --keep-hierarchy --no-implicit-memories --top frg_slice {stubs} {files}
hierarchy -top frg_slice
proc
opt -nodffe -nosdff
wreduce
alumacc
opt -nodffe -nosdff
memory
opt -nodffe -nosdff
simplemap {gates}
extract_fa
flatten
opt_clean -purge
write_json {work}/elaborated.json
"""

STUBS = """\
(* blackbox *) module ICGx1_ASAP7_75t_L(input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeram_256x64(input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [63:0] wd_in, output [63:0] rd_out); endmodule
"""

MAP = """\
read_json {work}/groups.json
hierarchy -top frg_slice
submod
techmap
opt -fast
abc {liberty} -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean
tee -o {work}/stat.txt stat {liberty}
"""


def yosys(work, name, script):
    with open(f"{work}/{name}.ys", "w") as file:
        file.write(script)
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/{name}.log", f"{work}/{name}.ys"],
                            capture_output=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode:
        raise Failure(f"yosys {name} failed, see {work}/{name}.log")


def classify(cells):
    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][port]):
                    drivers[bit] = (name, index)

    # Each register bit is followed from D back through its multiplexers. A
    # leg that is the bit itself is a hold, and a constant leg a reset or a
    # clear, which maps to AND and OR gates and counts as other logic.
    holds, constants, enabled = set(), set(), collections.Counter()
    for name, cell in cells.items():
        if "dff" not in cell["type"]:
            continue
        for data, output in zip(cell["connections"]["D"], cell["connections"]["Q"]):
            todo, seen, hold = [data], set(), False
            while todo:
                bit = todo.pop()
                if bit in seen or bit not in drivers:
                    continue
                seen.add(bit)
                mux, index = drivers[bit]
                if cells[mux]["type"] not in ("$mux", "$pmux"):
                    continue
                width = int(cells[mux]["parameters"]["WIDTH"], 2)
                legs = cells[mux]["connections"]["A"] + cells[mux]["connections"]["B"]
                for leg in (legs[start:start + width] for start in range(0, len(legs), width)):
                    if leg[index] == output:
                        hold = True
                        holds.add(mux)
                    elif all(isinstance(value, str) for value in leg):
                        constants.add(mux)
                    else:
                        todo.append(leg[index])
            enabled[name, hold] += 1

    kinds = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in NO_LOGIC or not kind.startswith("$") or "dff" in kind or "dlatch" in kind:
            continue
        variable_shift = kind in SHIFTS and any(isinstance(bit, int) for bit in cell["connections"]["B"])
        kinds[name] = ("hold" if name in holds else "select" if kind in SELECTS and name not in constants
                       else "arithmetic" if kind in ARITHMETIC or variable_shift else "other")
    return kinds, enabled


def rtl_unit(name, cell):
    source = os.path.basename(cell["attributes"].get("src", "").split(":")[0])
    path = name.replace("$flatten", "").replace("\\", "")
    if source == "frg_slice.sv":
        return "other"
    return CORDIC if path.startswith(CORDIC + ".") else unit_of(path) or "other"


def check_sources(build, files):
    built = {}
    for line in open(need(f"{build}/synth/inputs.sha256.files")):
        digest, path = line.split()
        built[path] = digest

    # The RTL and constraints read here must be those that the run was
    # synthesized from, which a working tree need not hold.
    for file in files:
        digests = [digest for path, digest in built.items() if path.endswith("/" + file)]
        if not digests:
            raise Failure(f"{file} is not among the synthesis inputs of {build}")
        if hashlib.sha256(open(need(f"{PROJECT_ROOT}/{file}"), "rb").read()).hexdigest() != digests[0]:
            raise Failure(f"{file} differs from the one that {build} was synthesized from")


def rtl_by_kind(work, files):
    with open(f"{work}/stubs.sv", "w") as file:
        file.write(STUBS)
    yosys(work, "elaborate", ELABORATE.format(stubs=f"{work}/stubs.sv", work=work,
                                              files=" ".join(f"{PROJECT_ROOT}/{file}" for file in files),
                                              gates=" ".join(f"t:{kind}" for kind in GATES)))
    design = json.load(open(f"{work}/elaborated.json"))
    cells = design["modules"]["frg_slice"]["cells"]
    kinds, enabled = classify(cells)

    # Register bits and clock gates
    registers = collections.defaultdict(collections.Counter)
    for (name, hold), bits in enabled.items():
        unit = rtl_unit(name, cells[name])
        registers["u_geometry" if unit == CORDIC else unit]["enabled" if hold else "plain"] += bits
    for name, cell in cells.items():
        if cell["type"].startswith("ICG"):
            registers[unit_of(name) or "other"]["clock gates"] += 1

    # Each unit and kind is mapped as a module of its own.
    groups = {}
    for name, kind in kinds.items():
        group = groups.setdefault((rtl_unit(name, cells[name]), kind), f"group{len(groups)}")
        cells[name]["attributes"]["submod"] = group
    with open(f"{work}/groups.json", "w") as file:
        json.dump(design, file)
    libraries = [need(path) for group in ("SIMPLE", "INVBUF", "AO", "OA")
                 for path in glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_LVT_SS_nldm_*.lib*")]
    yosys(work, "map", MAP.format(work=work, liberty=" ".join(f"-liberty {path}" for path in libraries)))

    mapped = dict(re.findall(r"Chip area for module '\\frg_slice_(group\d+)': ([\d.]+)",
                             open(f"{work}/stat.txt").read()))
    areas = collections.defaultdict(collections.Counter)
    for (unit, kind), group in groups.items():
        if group not in mapped:
            raise Failure(f"no mapped area for the {kind} logic of {unit}")
        for owner in [unit] + (["u_geometry"] if unit == CORDIC else []):
            areas[owner][kind] += float(mapped[group])
    for unit in UNITS:
        if not registers[unit] and not areas[unit]:
            raise Failure(f"unit {unit} matches no cells of the RTL")
    return areas, registers


# ----------------------------------------------------------------------------
# Setup slack at placement
# ----------------------------------------------------------------------------
def unit_slack(build, work, tool):
    libraries = [need(path) for flavour in ("LVT", "SLVT") for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
                 for path in glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")]
    libraries.append(need(f"{PLATFORM}/lib/NLDM/fakeram_256x64.lib"))
    environment = dict(os.environ, PLACED_DB=need(f"{build}/{RESULTS}/3_3_place_gp.odb"), FLOW_HOME=FLOW_HOME,
                       SLOW_LIB_FILES=" ".join(libraries), PROJECT_ROOT=PROJECT_ROOT, SLACK_FILE=f"{work}/slack.txt")
    with open(f"{work}/slack.log", "w") as log:
        result = subprocess.run([tool, "-exit", "-no_init", "-threads", "4", f"{PROJECT_ROOT}/flow/unit_slack.tcl"],
                                stdout=log, stderr=subprocess.STDOUT, env=environment)
    if result.returncode or not os.path.isfile(f"{work}/slack.txt"):
        raise Failure(f"slack session failed, see {work}/slack.log")

    worst = {}
    for line in open(f"{work}/slack.txt"):
        pin, slack = line.split()
        for unit in [unit_of(pin) or "other"] + ([CORDIC] if pin.startswith(CORDIC + ".") else []):
            if unit not in worst or float(slack) < worst[unit][0]:
                worst[unit] = (float(slack), pin)
    for unit in UNITS[:-1]:
        if unit not in worst:
            raise Failure(f"unit {unit} has no timed flop")
    return worst


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(sentence, header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-\d,.]+", row[column]) for row in text[1:]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [sentence, "", rule]
    for row in text:
        lines.append("  ".join(cell.rjust(width) if right else cell.ljust(width)
                               for cell, width, right in zip(row, widths, numeric)).rstrip())
        if len(lines) == 4:
            lines.append(rule)
    print("\n".join(lines + [rule, ""]))


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def label(unit):
    return {"tiles": f"tiles ({TILES})", CORDIC: "u_cordic, in u_geometry"}.get(unit, unit)


def by_kind(rows, rtl):
    kinds = {}
    for unit in UNITS:
        row = rows[unit]
        shares = [rtl[unit]["select"], rtl[unit]["arithmetic"], rtl[unit]["other"]]
        shares = shares if sum(shares) else [0, 0, 1]
        select, arithmetic, other = (row["logic"] * share / sum(shares) for share in shares)
        kinds[unit] = [row["flops"], row["clock gates"], row["hold"] + select, row["hold"], arithmetic,
                       other + row["taps"]]

    # The CORDIC's gates carry the geometry unit's name, so its logic is the
    # RTL's, scaled as the geometry unit's logic is.
    geometry = rows["u_geometry"]
    scale = (geometry["logic"] + geometry["hold"]) / sum(rtl["u_geometry"].values())
    kinds[CORDIC] = [rows[CORDIC]["flops"], 0.0, rtl[CORDIC]["select"] * scale, 0.0,
                     rtl[CORDIC]["arithmetic"] * scale, rtl[CORDIC]["other"] * scale]
    kinds["per tile"] = [value / TILES for value in kinds["tiles"]]
    return kinds


def in_order(units, tile=False):
    for unit in units:
        yield unit
        if unit == "u_geometry":
            yield CORDIC
        if unit == "tiles" and tile:
            yield "per tile"


def register_groups(cells, unit):
    groups = collections.defaultdict(collections.Counter)
    prefix = "g_tile[0].u_tile." if unit == "tiles" else unit + "."
    for name, (master, _) in cells.items():
        if master.startswith("DFF") and name.startswith(prefix) and unit_of(name) == unit:
            register = re.sub(r"\[\d+\]", "", name[len(prefix):].split("$")[0])
            register = "u_cordic" if register.startswith("u_cordic.") else register
            groups[register]["bits"] += 1
            groups[register]["enabled"] += bool(ENABLED.search(name))
    return groups


def report(netlist, synthesis, placed, rtl, registers, worst, start_area, spares, hold_bits):
    # Area by unit
    synthesis["total"] = sum((synthesis[unit] for unit in UNITS), collections.Counter())
    placed["total"] = sum((placed[unit] for unit in UNITS), collections.Counter())
    lines = [[label(unit), number(synthesis[unit]["cells"], 0), number(synthesis[unit]["area"]),
              number(placed[unit]["cells"], 0), number(placed[unit]["area"]),
              number(100 * placed[unit]["area"] / placed["total"]["area"])] for unit in UNITS + ["total"]]
    table("Standard cells by unit (um2, macros aside) in the synthesized netlist and at the floorplan, where the "
          "flops are scan flops, the taps are in the other row and the synthesis buffers are gone.",
          ["Unit", "Cells", "Synthesis", "Cells", "Floorplan", "Share (%)"], lines)

    spare_cells, spare_area = spares
    table("The floorplan's cells and macros make up the design area of its tap cell step, and that area with the "
          "spare cells made after global placement sets the starting utilization of the core of 198.45 x 131.76 um.",
          ["Item", "Area (um2)"], [
              ["standard cells, taps aside", number(placed["total"]["area"] - placed["total"]["taps"])],
              ["taps and end caps", number(placed["total"]["taps"])],
              ["SRAM macros", number(placed["macros"]["area"])],
              ["sum", number(placed["total"]["area"] + placed["macros"]["area"])],
              ["design area of the tap cell step", number(start_area)],
              [f"spare cells ({spare_cells:,})", number(spare_area)],
              ["core", number(CORE_AREA)],
              ["floorplan utilization (%)", number(100 * start_area / CORE_AREA)],
              ["starting utilization, spares in (%)", number(100 * (start_area + spare_area) / CORE_AREA)]])

    # Area by kind
    header = ["Unit", "Flops", "Clock gates", "Selects", "Hold gates", "Arithmetic", "Other logic", "Total"]
    for rows, where in ((synthesis, "in the synthesized netlist"), (placed, "at the floorplan")):
        kinds = by_kind(rows, rtl)
        sums = [sum(column) for column in zip(*(kinds[unit] for unit in UNITS))]
        lines = [[label(unit)] + [number(value) for value in kinds[unit] + [sum(kinds[unit]) - kinds[unit][3]]]
                 for unit in in_order(UNITS, tile=True)]
        lines.append(["total"] + [number(value) for value in sums + [sum(sums) - sums[3]]])
        table(f"Area by kind (um2) {where}, where flops, clock gates and the hold gates of enabled flops (part of "
              "the selects) are counted cell by cell and the rest of each unit's logic is split in the shares of "
              "the second synthesis below.", header, lines)

    # Second synthesis
    lines = []
    for unit in in_order(UNITS):
        values = [rtl[unit]["hold"] + rtl[unit]["select"], rtl[unit]["hold"], rtl[unit]["arithmetic"],
                  rtl[unit]["other"]]
        logic = synthesis[unit]["logic"] + synthesis[unit]["hold"]
        ratio = number(logic / (sum(values) - values[1]), 2) if sum(values) > 1 and unit != CORDIC else "-"
        lines.append([label(unit)] + [number(value) for value in values + [sum(values) - values[1]]] +
                     [number(logic) if unit != CORDIC else "-", ratio])
    table("Logic by kind (um2) of a second synthesis of the RTL in Yosys, each unit and kind mapped alone to the "
          "LVT cells at SS, beside the logic of the synthesized netlist and its ratio to the second synthesis.",
          ["Unit", "Selects", "Hold muxes", "Arithmetic", "Other", "Total", "Netlist", "Ratio"], lines)

    # Flops and clock gates
    masters = sorted({master for unit in UNITS for master in synthesis[unit] if master.startswith("DFFHQN")})
    short = [master.replace("DFFHQN", "").replace("_ASAP7_75t_", " ") for master in masters]
    lines = [[label(unit)] + [number(synthesis[unit][master], 0) for master in masters] +
             [number(synthesis[unit]["flops"]), number(placed[unit]["flops"]),
              number(synthesis[unit]["clock gates cells"], 0), number(synthesis[unit]["clock gates"])]
             for unit in UNITS + ["total"]]
    table("Flops by cell (DFFHQN in the synthesized netlist, each swapped for the SDFH of the same drive and "
          "flavour at the floorplan) with their area at both stages, and clock gates (ICGx1), by unit.",
          ["Unit"] + short + ["DFFHQN", "SDFH", "ICGs", "ICG area"], lines)

    # Enables
    lines = [[label(unit), number(synthesis[unit]["flops cells"], 0),
              number(registers[unit]["enabled"] + registers[unit]["plain"], 0), number(registers[unit]["enabled"], 0),
              number(synthesis[unit]["enabled"], 0), number(hold_bits[unit], 0), number(synthesis[unit]["hold"]),
              number(registers[unit]["clock gates"], 0), number(synthesis[unit]["clock gates cells"], 0)]
             for unit in UNITS]
    table("Register bits with an enable, and so a hold multiplexer, in the RTL and in the synthesized netlist, "
          "the hold gates found at their D pins with their area (um2), and the clock gates in each.",
          ["Unit", "Flops", "RTL bits", "RTL enabled", "Enabled", "Hold gates", "Hold area", "RTL ICGs", "ICGs"],
          lines)

    # Registers by name
    lines = []
    for unit in ("u_geometry", "u_vis_in", "u_drain", "u_facet_table", "tiles"):
        for register, counts in sorted(register_groups(netlist, unit).items()):
            lines.append(["g_tile[0]" if unit == "tiles" else unit, register, number(counts["bits"], 0),
                          number(counts["enabled"], 0)])
    table("Registers of the geometry, input, drain and facet table units and of tile 0 in the synthesized "
          "netlist, with the bits that were given an enable.", ["Unit", "Register", "Bits", "Enabled"], lines)

    # Slack
    table("Worst setup slack at the slow corner over the D pins of each unit's flops after the first global "
          "placement, in the functional mode with wires estimated from the placement.",
          ["Unit", "Slack (ps)", "Endpoint"],
          [[label(unit), number(worst[unit][0]), worst[unit][1]] for unit in in_order(UNITS[:-1])])


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of the slice by unit and kind")
    parser.add_argument("build", help="build folder of a run")
    parser.add_argument("--work", help="folder for the second synthesis and the slack session (default: temporary)")
    arguments = parser.parse_args()
    build = arguments.build

    try:
        tool = os.environ.get("LAYOUT_TOOL")
        if not tool:
            raise Failure("LAYOUT_TOOL must name the layout tool")
        areas = cell_areas()
        netlist = read_netlist(f"{build}/synth/frg_slice.v")
        reported = module_areas(f"{build}/synth/reports/cells_by_module.txt")
        floorplan = read_components(f"{build}/{RESULTS}/2_floorplan.def")
        start_area = design_area(f"{build}/flow/logs/asap7/frg_slice/base/2_3_floorplan_tapcell.log")
        need(f"{build}/{RESULTS}/3_3_place_gp.odb")
        spare_masters = [master for name, master in read_components(f"{build}/{RESULTS}/3_3_place_gp.def")
                         if name.startswith("spare_")]
        if not set(spare_masters) <= areas.keys():
            raise Failure(f"no size for the spares' {' '.join(sorted(set(spare_masters) - areas.keys()))}")
        spares = (len(spare_masters), sum(areas[master] for master in spare_masters))
        files = json.load(open(need(f"{PROJECT_ROOT}/design.json")))["files"]
        check_sources(build, files + ["constraints/func.sdc"])

        owners = generated_owners(netlist)
        holds, hold_bits = hold_gates(netlist)
        synthesis = tally([(name, master) for name, (master, _) in netlist.items()], areas, owners, holds)
        placed = tally(floorplan, areas, owners, holds)

        # Every flop of a unit must come back as its scan twin.
        for unit in UNITS:
            for master in [master for master in synthesis[unit] if master.startswith("DFFHQN")]:
                if placed[unit][master.replace("DFFHQN", "SDFH")] != synthesis[unit][master]:
                    raise Failure(f"{unit} has {synthesis[unit][master]} {master} but not as many scan twins")

        # Units by name must add up to the modules of synthesis's own report.
        for module, units in MODULES.items():
            ours = sum(synthesis[unit]["area"] for unit in units)
            if abs(reported[module] - ours) > 0.001 * ours + 0.1:
                raise Failure(f"{module} has {reported[module]:.1f} um2 in the synthesis report "
                              f"and {ours:.1f} um2 by instance name")

        with tempfile.TemporaryDirectory() as scratch:
            work = arguments.work or scratch
            os.makedirs(work, exist_ok=True)
            rtl, registers = rtl_by_kind(work, files)
            worst = unit_slack(build, work, tool)
    except (Failure, OSError) as error:
        print(f"area_by_kind: {error}", file=sys.stderr)
        return 1

    report(netlist, synthesis, placed, rtl, registers, worst, start_area, spares, hold_bits)
    return 0


if __name__ == "__main__":
    sys.exit(main())
