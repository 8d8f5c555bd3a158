#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan, pin, scan and abstract checks of the slice
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

SOUTH_PIN_REACH = 45.0
STATE_FILE_SHARE = 0.15
UTILIZATION_GROWTH = 5.0

# Layers of the pins on each edge, and of the grid's supply pins
PIN_LAYERS = {"west": "M4", "east": "M4", "south": "M5"}
SUPPLY_LAYER = "M9"

# Signals on M1 to M7 and the grid on M8, closed in the abstract over the
# whole die. M9 is closed too, but for the supply pins.
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 9)]
EDGE_TOLERANCE = 0.001

# Spare groups, named spare_<region>_<group>_<role>, and the cell of each role
SPARE = re.compile(r"^spare_([a-z]+\d*)_(\d+)_([a-z0-9]+)$")
SPARE_CELLS = {"flop0": "SDFHx1", "flop1": "SDFHx1", "gate": "ICGx1", "tielo": "TIELOx1", "tiehi": "TIEHIx1",
               "inv0": "INVx1", "inv1": "INVx1", "buf2": "BUFx2", "buf4": "BUFx4", "nand2": "NAND2x1",
               "nand2x2": "NAND2x2", "nor0": "NOR2x1", "nor1": "NOR2x1", "nand3": "NAND3x1",
               "aoi22": "AOI22x1", "oai22": "OAI22x1", "xor2": "XOR2x1"}
SPARE_FLAVOUR = "_ASAP7_75t_L"
SPARE_FENCES = ["state", "lane0", "lane1"]
SPARE_OPEN = ["west", "north", "south", "east"]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Za-z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)

    # A setting of the build's own, such as $(TILE_CHANNEL_WIDTH_$(MEMORY)),
    # is resolved for the build that the environment names.
    settings["MEMORY"] = os.environ.get("MEMORY", "ram64")
    reference = re.compile(r"\$\(([A-Za-z_0-9]+)\)")
    for name, value in settings.items():
        for _ in range(4):
            value = reference.sub(lambda match: settings.get(match.group(1), match.group(0)), value)
        settings[name] = value
    return settings


def read_lefs(folder):
    """Size of each cell and direction of each of its pins, from every LEF."""
    sizes = {}
    directions = defaultdict(dict)
    for path in glob.glob(os.path.join(folder, "lef", "*.lef")):
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                elif words[0] == "SIZE" and cell:
                    sizes[cell] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    directions[cell][pin] = words[1]
    return sizes, directions


def read_abstract(path):
    """Size, pins and obstructions of the one macro in a LEF abstract."""
    with open(path) as lef:
        text = re.sub(r"#[^\n]*", "", lef.read())
    tokens = text.replace(";", " ; ").split()
    abstract = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": defaultdict(list)}
    blocks = []
    pin = layer = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            if blocks and blocks[-1] in ("PORT", "OBS"):
                blocks.pop()
                index += 1
                continue
            if index + 1 < len(tokens) and tokens[index + 1] == pin:
                pin = None
            if blocks:
                blocks.pop()
            index += 2
            continue
        if word in ("MACRO", "PIN"):
            blocks.append(word)
            if word == "PIN":
                pin = tokens[index + 1]
                abstract["pins"][pin] = {"use": "SIGNAL", "shapes": []}
            index += 2
            continue
        if word in ("PORT", "OBS"):
            blocks.append(word)
            index += 1
            continue
        statement = []
        while index < len(tokens) and tokens[index] != ";":
            statement.append(tokens[index])
            index += 1
        index += 1
        if not statement:
            continue
        if statement[0] == "SIZE" and "MACRO" in blocks:
            abstract["size"] = (float(statement[1]), float(statement[3]))
        elif statement[0] == "ORIGIN" and "MACRO" in blocks:
            abstract["origin"] = (float(statement[1]), float(statement[2]))
        elif statement[0] == "USE" and pin:
            abstract["pins"][pin]["use"] = statement[1]
        elif statement[0] == "LAYER":
            layer = statement[1]
        elif statement[0] == "RECT":
            numbers = [float(value) for value in statement[1:] if re.match(r"^-?[\d.]+$", value)][-4:]
            rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                    max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            if blocks and blocks[-1] == "OBS":
                abstract["obstructions"][layer].append(rect)
            elif pin:
                abstract["pins"][pin]["shapes"].append((layer, rect))
    return abstract


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": defaultdict(list), "rows": []}
    with open(path) as file:
        text = file.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout["die"] = die

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        layout["rows"].append((int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)((?:\s+\+ [^;]*?)*)\s*;", section):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4), place.group(1))
        layout["components"][unescape(name)] = (master, location)

    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = unescape(block.split()[0])
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
        if place:
            layout["pins"][name] = (layer.group(1) if layer else None,
                                    int(place.group(1)) / scale, int(place.group(2)) / scale)
        else:
            layout["pins"][name] = (None, None, None)

    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";\n"):
        head = re.match(r"\s*- (\S+)", block)
        if not head:
            continue
        net = unescape(head.group(1))
        # A routed layout's wiring follows the connections, after a plus sign
        connections = block.split("\n  +")[0].split(" + ")[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
            layout["nets"][net].append((unescape(instance), pin))
    return layout


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}")
        if not passed:
            self.failed += 1


def core_of(layout):
    """The core is the span of the rows; the smallest step between rows is the row height."""
    rows = layout["rows"]
    heights = sorted({y for _, y, _, _ in rows})
    layout["row_height"] = min(high - low for low, high in zip(heights, heights[1:]))
    return (min(x for x, _, _, _ in rows), heights[0],
            max(x + count * step for x, _, count, step in rows), heights[-1] + layout["row_height"])


def box_of(component, sizes):
    master, (x, y, orientation, _) = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_outline(report, layout, sizes, settings, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum((sizes[master][0] * sizes[master][1]) for master, location in layout["components"].values()
               if location and master in sizes)
    utilization = 100.0 * used / core_area
    target = float(settings["CORE_TARGET_UTILIZATION"])
    report.result("utilization", target - 1.0 <= utilization <= target + UTILIZATION_GROWTH,
                  f"{utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core "
                  f"(started at {target:.0f}%, at most {UTILIZATION_GROWTH:.0f} points of growth)")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    wanted = float(settings["CORE_TARGET_ASPECT"])
    report.result("aspect", abs(aspect - wanted) <= 0.02 * wanted,
                  f"{aspect:.3f} east-west over north-south, for {wanted}")


def check_macros(report, layout, sizes, settings, core):
    """Tile macros by build: mirrored pairs of tiles, or each tile's I and Q macros facing a channel of its own."""
    split = settings["MEMORY"] == "ram32"
    tiles = {}
    for name, component in layout["components"].items():
        match = re.match(r"g_tile\[(\d+)\].*u_macro(?:_([iq]))?$", name)
        if match and component[0].startswith("fakeram"):
            tiles[int(match.group(1)), match.group(2) or ""] = (name, component)
    halves = ["i", "q"] if split else [""]
    wanted_keys = [(tile, half) for tile in range(8) for half in halves]
    if sorted(tiles) != wanted_keys:
        report.result("macros", False, f"{len(tiles)} tile macros placed, not {len(wanted_keys)} "
                                       f"({'I and Q of ' if split else ''}tiles 0 to 7)")
        return

    faults = []
    boxes = {}
    for (tile, half), (name, component) in tiles.items():
        master, location = component
        label = f"tile {tile}{' ' + half.upper() if half else ''}"
        if not location or location[3] not in ("FIXED", "COVER"):
            faults.append(f"{label} is not fixed")
            continue
        # The macro west of its channel is flipped so that its pins face east.
        east = half == "q" if split else tile % 2 == 1
        wanted = "N" if east else "FN"
        if location[2] != wanted:
            faults.append(f"{label} is {location[2]}, not {wanted}")
        boxes[tile, half] = box_of(component, sizes)
    if len(boxes) == len(wanted_keys):
        for (tile, half), box in boxes.items():
            label = f"tile {tile}{' ' + half.upper() if half else ''}"
            north = tile < 4
            if north and abs(box[3] - core[3]) > 0.001 or not north and abs(box[1] - core[1]) > 0.001:
                faults.append(f"{label} is not flush with the {'north' if north else 'south'} edge")
            if tile % 4 == 3 and half in ("", "q") and abs(box[2] - core[2]) > 0.001:
                faults.append(f"{label} is not flush with the east edge")
        if split:
            for tile in range(8):
                if boxes[tile, "q"][0] - boxes[tile, "i"][2] <= 0:
                    faults.append(f"tile {tile} has no channel between its I and Q macros")
                if tile % 4 < 3 and abs(boxes[tile + 1, "i"][0] - boxes[tile, "q"][2]) > 0.001:
                    faults.append(f"tiles {tile} and {tile + 1} do not stand back to back")
        else:
            for tile in range(0, 8, 2):
                if boxes[tile + 1, ""][0] - boxes[tile, ""][2] <= 0:
                    faults.append(f"tiles {tile} and {tile + 1} share no channel")
    layout_words = ("each tile's I and Q macros facing a channel of its own, tiles back to back" if split else
                    "two rows of mirrored pairs")
    report.result("macro placement", not faults,
                  "; ".join(faults) or f"{layout_words}, flush with the edges, pins to the channels")

    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    crossing = 0
    for x, y, count, step in layout["rows"]:
        for box in boxes.values():
            if (x < box[2] + halo_x - 0.001 and box[0] - halo_x + 0.001 < x + count * step
                    and y < box[3] + halo_y - 0.001 and box[1] - halo_y + 0.001 < y + layout["row_height"]):
                crossing += 1
    report.result("macro keep-outs", crossing == 0 and len(boxes) == len(wanted_keys),
                  f"{crossing} rows within {halo_x} x {halo_y} um of a macro")


def check_pins(report, layout, core):
    die = layout["die"]
    pins = layout["pins"]
    unplaced = [name for name, (layer, _, _) in pins.items() if layer is None and name not in ("VDD", "VSS")]
    faults = [f"{len(unplaced)} pins unplaced"] if unplaced else []
    tiles = {name: component for name, component in layout["components"].items() if name.startswith("g_tile[")}
    middle_low = core[1] + (core[3] - core[1]) / 3
    middle_high = core[3] - (core[3] - core[1]) / 3

    south = []
    for name, (layer, x, y) in pins.items():
        if layer is None or name in ("VDD", "VSS"):
            continue
        if name.startswith("s_axis_vis_"):
            if abs(x - die[0]) > 0.5 or not middle_low <= y <= middle_high:
                faults.append(f"{name} is not on the west edge at mid-height")
        elif name.startswith("m_axis_tile_"):
            if abs(x - die[2]) > 0.5 or not middle_low <= y <= middle_high:
                faults.append(f"{name} is not on the east edge between the tile rows")
        elif re.match(r"(clk|rst_n|pclk|presetn|apb_|scan_)", name):
            if abs(y - die[1]) > 0.5 or x - die[0] > SOUTH_PIN_REACH:
                faults.append(f"{name} is not on the south edge within {SOUTH_PIN_REACH:.0f} um of the corner")
            south.append((x, name))
        else:
            faults.append(f"{name} has no side")
    if south and min(south)[1] != "clk":
        faults.append(f"{min(south)[1]}, not clk, is nearest the southwest corner")
    report.result("pin sides", not faults, "; ".join(faults[:6]) or
                  f"{len(pins) - 2} pins: streams west and east, clock, resets, APB and scan south-west, clk first")


def check_layers(report, layout, settings):
    faults = []
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        faults.append(f"signals routed up to {settings.get('MAX_ROUTING_LAYER')}, not M7")
    for name, (layer, _, _) in layout["pins"].items():
        if layer and name not in ("VDD", "VSS") and int(layer[1:]) > 7:
            faults.append(f"{name} on {layer}")
    report.result("routing layers", not faults, "; ".join(faults[:6]) or "signals on M2 to M7, supply on M8 and M9")


def excused_spares(components, net_of):
    """Spare flops whose clock pin is still on the net of their own group's TIELO."""
    excused = set()
    for name, (master, _) in components.items():
        match = SPARE.match(name)
        if not match or not master.startswith("SDFH"):
            continue
        tie = f"spare_{match.group(1)}_{match.group(2)}_tielo"
        clock = net_of.get((name, "CLK"))
        if clock and tie in components and components[tie][0].startswith("TIELO") and net_of.get((tie, "L")) == clock:
            excused.add(name)
    return excused


def read_chain_file(path):
    """Flops of each chain, in order, as the stitching lists them."""
    chains = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if not line.startswith(" "):
                index = int(words[0])
                chains[index] = []
            else:
                chains[index].append(words[1])
    return chains


def check_chain_file(report, traced, path):
    """The traced chains against the chain file, flop by flop."""
    listed = read_chain_file(path)
    faults = []
    for index in sorted(set(traced) | set(listed)):
        ours, theirs = traced.get(index), listed.get(index)
        if ours is None or theirs is None:
            faults.append(f"chain {index} is {'not traced' if ours is None else 'not in the file'}")
            continue
        for position, (flop, entry) in enumerate(zip(ours, theirs)):
            if flop != entry:
                faults.append(f"chain {index} at {position}: {flop} traced, {entry} listed")
                break
        else:
            if len(ours) != len(theirs):
                faults.append(f"chain {index}: {len(ours)} flops traced, {len(theirs)} listed")
    total = sum(len(chain) for chain in traced.values())
    report.result("chain file", not faults, "; ".join(faults[:6]) if faults else
                  f"{len(traced)} chains of {total} flops in the order of {path}")


def check_scan(report, layout, directions, settings, chain_file=None):
    components = layout["components"]
    loads = defaultdict(list)
    drivers = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = components[instance][0]
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    net_of = {}
    for net, connections in layout["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def single_stage(master):
        """Buffers, inverters and delay cells: one input and one output."""
        pins = directions[master]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    def through_buffers(net):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in layout["nets"][current]:
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                master = components[instance][0]
                if pin == "SI" and master.startswith("SDFH"):
                    found.append((instance, pin))
                elif single_stage(master) and single_stage(master)[0] == pin:
                    queue.append(net_of.get((instance, single_stage(master)[1])))
        return found

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        while net:
            ports = [pin for inst, pin in layout["nets"][net] if inst == "PIN"]
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if not driver:
                return None
            cell, _ = driver
            master = components[cell][0]
            if master.startswith("ICG"):
                net = net_of.get((cell, "CLK"))
            elif single_stage(master):
                net = net_of.get((cell, single_stage(master)[0]))
            else:
                return None
        return None

    # A spare flop is excused only while its clock is tied. One that a fix
    # has clocked must be in a chain like any other.
    spares = excused_spares(components, net_of)
    flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")} - spares
    chains = int(settings["SCAN_CHAINS"])
    seen = set()
    faults = []
    summary = []
    traced = {}
    for index in range(chains):
        port_net = net_of.get(("PIN", f"scan_in[{index}]"))
        if port_net is None:
            faults.append(f"scan_in[{index}] drives nothing")
            continue
        chain = []
        current = port_net
        while True:
            reached = through_buffers(current)
            if len(reached) != 1:
                faults.append(f"chain {index} forks or breaks after {len(chain)} flops")
                break
            instance, pin = reached[0]
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {pin}")
                break
            if instance in seen or instance in chain:
                faults.append(f"chain {index} meets {instance} twice")
                break
            chain.append(instance)
            current = net_of.get((instance, "QN"))
        seen.update(chain)
        clocks = {clock_of(flop) for flop in chain}
        wanted = "pclk" if index == chains - 1 else "clk"
        if clocks != {wanted}:
            faults.append(f"chain {index} is clocked by {sorted(str(c) for c in clocks)}, not {wanted}")
        if chain and re.search(r"\.stage1_q", chain[-1]):
            faults.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        summary.append(len(chain))
        traced[index] = chain
    if flops - seen:
        clocked = sorted(flop for flop in flops - seen if SPARE.match(flop))
        named = f", {len(clocked)} of them spare flops with a clock ({', '.join(clocked[:4])})" if clocked else ""
        faults.append(f"{len(flops - seen)} scan flops are in no chain{named}")
    excused = f"{len(spares)} spare flops excused, their clock on their group's tie net"
    members = sorted(flop for flop in seen if SPARE.match(flop))
    if members:
        excused += f"; {len(members)} spare flops in a chain ({', '.join(members[:4])})"
    report.result("scan chains", not faults, "; ".join(faults[:6] + [excused]) if faults else
                  f"{chains} chains, {chains - 1} on clk and one on pclk, of {min(summary)} to {max(summary)} flops; "
                  f"{excused}")
    if chain_file:
        check_chain_file(report, traced, chain_file)


def check_spares(report, layout, settings):
    """Spare groups complete, as many as planned, with the floors in each fence and tile channel."""
    groups = defaultdict(dict)
    for name, (master, _) in layout["components"].items():
        match = SPARE.match(name)
        if match:
            groups[match.group(1), int(match.group(2))][match.group(3)] = master
    faults = []
    regions = Counter()
    for (region, group), cells in sorted(groups.items()):
        regions[region] += 1
        missing = [role for role in SPARE_CELLS if role not in cells]
        wrong = [f"{role} {cells[role]}" for role in SPARE_CELLS if role in cells
                 and cells[role] != SPARE_CELLS[role] + SPARE_FLAVOUR]
        wrong += [f"{role} {cells[role]}" for role in sorted(set(cells) - set(SPARE_CELLS))]
        if missing or wrong:
            faults.append(f"spare_{region}_{group} has {len(cells)} of {len(SPARE_CELLS)} cells" +
                          (f", lacks {' '.join(missing)}" if missing else "") +
                          (f", has {', '.join(wrong)}" if wrong else ""))

    planned = int(settings.get("SPARE_GROUPS", 0))
    if len(groups) != planned:
        faults.append(f"{len(groups)} of {planned} groups placed")
    channels = [f"channel{index}" for index in range(int(settings["SPARE_CHANNELS"]))]
    if planned:
        for names, floor, kind in ((SPARE_FENCES, int(settings["SPARE_FENCE_MINIMUM"]), "fence"),
                                   (channels, int(settings["SPARE_CHANNEL_MINIMUM"]), "channel")):
            for region in names:
                if regions[region] < floor:
                    faults.append(f"the {region} {kind} holds {regions[region]} of at least {floor} groups")

    order = SPARE_OPEN + SPARE_FENCES + channels
    order += sorted(set(regions) - set(order))
    counts = "by region " + ", ".join(f"{region} {regions[region]}" for region in order)
    if len(faults) > 6:
        faults[6:] = [f"{len(faults) - 6} more"]
    report.result("spare groups", not faults, "; ".join(faults + [counts]) if faults else
                  f"{len(groups)} groups of {len(SPARE_CELLS)} cells, {counts}")


def check_state_file(report, layout, sizes, core):
    boxes = [box_of(component, sizes) for name, component in layout["components"].items()
             if name.startswith("u_state_file.") and component[1]]
    if not boxes:
        report.result("state file", False, "no u_state_file cells placed")
        return
    width = max(b[2] for b in boxes) - min(b[0] for b in boxes)
    height = max(b[3] for b in boxes) - min(b[1] for b in boxes)
    share = width * height / ((core[2] - core[0]) * (core[3] - core[1]))
    report.result("state file", share < STATE_FILE_SHARE,
                  f"{len(boxes)} cells in a {width:.1f} x {height:.1f} um box, {100 * share:.1f}% of the core")


def check_lanes(report, layout, sizes):
    """Each of two lanes between the state file's mid-height and the tile row that it feeds."""
    lanes = defaultdict(list)
    state_file = []
    rows = defaultdict(list)
    for name, component in layout["components"].items():
        if not component[1]:
            continue
        lane = re.match(r"g_lane\[(\d+)\]\.", name)
        tile = re.match(r"g_tile\[(\d+)\]\.", name)
        if lane:
            lanes[int(lane.group(1))].append(box_of(component, sizes))
        elif name.startswith("u_state_file."):
            state_file.append(box_of(component, sizes))
        elif tile and component[0] in sizes and sizes[component[0]][1] > 10:
            rows[int(tile.group(1)) // 4].append(box_of(component, sizes))
    if len(lanes) == 1:
        report.result("lanes", True, "one lane, which feeds both tile rows")
        return
    if len(lanes) != 2 or not state_file or len(rows) != 2:
        report.result("lanes", False, f"{len(lanes)} lanes, {len(state_file)} state-file cells and "
                                      f"{len(rows)} tile rows placed, for two lanes")
        return

    def centre(boxes):
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        return (sum((b[0] + b[2]) / 2 * (b[2] - b[0]) * (b[3] - b[1]) for b in boxes) / area,
                sum((b[1] + b[3]) / 2 * (b[2] - b[0]) * (b[3] - b[1]) for b in boxes) / area)

    middle = centre(state_file)[1]
    north = min(b[1] for b in rows[0])
    south = max(b[3] for b in rows[1])
    faults = []
    found = []
    for lane, (low, high, row) in ((0, (middle, north, "north")), (1, (south, middle, "south"))):
        x, y = centre(lanes[lane])
        found.append(f"lane {lane} at ({x:.1f}, {y:.1f})")
        if not low < y < high:
            faults.append(f"lane {lane} centre at y = {y:.1f} um, not between {low:.1f} and {high:.1f} "
                          f"(state file and {row} row)")
    report.result("lanes", not faults, "; ".join(faults) or
                  f"{', '.join(found)}, between the state file's mid-height {middle:.1f} um and their rows")


# ----------------------------------------------------------------------------
# Abstract checks
# ----------------------------------------------------------------------------
def covered_area(rects, width, height):
    """Area of the die that the union of the rectangles covers."""
    clipped = [(max(0.0, lx), max(0.0, ly), min(width, ux), min(height, uy)) for lx, ly, ux, uy in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    edges = sorted({x for rect in clipped for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((ly, uy) for lx, ly, ux, uy in clipped if lx <= left and ux >= right)
        covered, reach = 0.0, None
        for low, high in spans:
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        area += covered * (right - left)
    return area


def check_abstract(report, abstract, settings):
    die = settings.get("DIE_AREA", "").split()
    if abstract["size"] is None:
        report.result("die size", False, "the abstract has no SIZE")
        return
    width, height = abstract["size"]
    if len(die) != 4:
        report.result("die size", False, "the flow's settings give no DIE_AREA")
    else:
        wanted = (float(die[2]) - float(die[0]), float(die[3]) - float(die[1]))
        report.result("die size", abs(width - wanted[0]) < EDGE_TOLERANCE and abs(height - wanted[1]) < EDGE_TOLERANCE
                      and abstract["origin"] == (0.0, 0.0),
                      f"{width} x {height} um at origin {abstract['origin'][0]:g} {abstract['origin'][1]:g}, "
                      f"for {wanted[0]:g} x {wanted[1]:g} um")

    sides = {}
    faults = []
    south = []
    middle_low, middle_high = height / 3, 2 * height / 3
    signals = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signals.items():
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
            continue
        lx = min(rect[0] for _, rect in pin["shapes"])
        ly = min(rect[1] for _, rect in pin["shapes"])
        ux = max(rect[2] for _, rect in pin["shapes"])
        uy = max(rect[3] for _, rect in pin["shapes"])
        side = ("west" if lx < EDGE_TOLERANCE else "east" if ux > width - EDGE_TOLERANCE
                else "south" if ly < EDGE_TOLERANCE else "north" if uy > height - EDGE_TOLERANCE else None)
        sides[name] = side
        middle = (ly + uy) / 2
        if name.startswith("s_axis_vis_"):
            if side != "west" or not middle_low <= middle <= middle_high:
                faults.append(f"{name} is not on the west edge at mid-height")
        elif name.startswith("m_axis_tile_"):
            if side != "east" or not middle_low <= middle <= middle_high:
                faults.append(f"{name} is not on the east edge at mid-height")
        elif re.match(r"(clk|rst_n|pclk|presetn|apb_|scan_)", name):
            if side != "south" or ux > SOUTH_PIN_REACH:
                faults.append(f"{name} is not on the south edge within {SOUTH_PIN_REACH:.0f} um of the corner")
            south.append((lx, name))
        else:
            faults.append(f"{name} has no side")
    if south and min(south)[1] != "clk":
        faults.append(f"{min(south)[1]}, not clk, is nearest the southwest corner")
    report.result("pin sides", not faults, "; ".join(faults[:6]) or
                  f"{len(signals)} pins: streams west and east, clock, resets, APB and scan south-west, clk first")

    faults = []
    for name, pin in signals.items():
        wanted = PIN_LAYERS.get(sides.get(name))
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if wanted and layers != [wanted]:
            faults.append(f"{name} on {', '.join(layers)}, not {wanted}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract["pins"].get(name)
        if not pin or pin["use"] != use or not pin["shapes"]:
            faults.append(f"no {use.lower()} pin {name}")
        elif {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER}:
            faults.append(f"{name} not on {SUPPLY_LAYER} alone")
    report.result("pin layers", not faults, "; ".join(faults[:6]) or
                  f"west and east pins on {PIN_LAYERS['west']}, south pins on {PIN_LAYERS['south']}, "
                  f"VDD and VSS on {SUPPLY_LAYER}")

    faults = []
    die_area = width * height
    for layer in BLOCKED_LAYERS:
        share = covered_area(abstract["obstructions"].get(layer, []), width, height) / die_area
        if share < 1.0 - 1e-9:
            faults.append(f"{layer} {100 * share:.1f}% closed")

    # Supply pins open, the rest of the top layer closed
    top = abstract["obstructions"].get(SUPPLY_LAYER, [])
    supply = [(name, rect) for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND")
              for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER]
    for name, shape in supply:
        for rect in top:
            if min(rect[2], shape[2]) - max(rect[0], shape[0]) > EDGE_TOLERANCE / 2 \
                    and min(rect[3], shape[3]) - max(rect[1], shape[1]) > EDGE_TOLERANCE / 2:
                faults.append(f"{SUPPLY_LAYER} rect {' '.join(f'{value:g}' for value in rect)} covers {name} "
                              f"at {' '.join(f'{value:g}' for value in shape)}")
    opened = die_area - covered_area(top + [rect for _, rect in supply], width, height)
    if opened > EDGE_TOLERANCE ** 2 / 2:
        faults.append(f"{SUPPLY_LAYER} open over {opened:.3f} um2 outside the supply pins")
    if len(faults) > 6:
        faults[6:] = [f"{len(faults) - 6} more"]
    report.result("obstructions", not faults, "; ".join(faults) or
                  f"{BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} closed over the whole die, "
                  f"{SUPPLY_LAYER} closed but for {len(supply)} supply shapes")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Floorplan, pin, scan and abstract checks of the slice")
    parser.add_argument("--def", dest="def_file", help="placed layout")
    parser.add_argument("--lef", help="LEF abstract of the finished slice")
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", help="platform folder, needed with --def")
    parser.add_argument("--chains-only", action="store_true",
                        help="trace only the scan chains, as on a routed layout whose chains were stitched again")
    parser.add_argument("--chain-file", help="chain file that the traced chains must follow, flop by flop")
    arguments = parser.parse_args()
    if not arguments.def_file and not arguments.lef:
        parser.error("give --def, --lef or both")
    if arguments.def_file and not arguments.platform:
        parser.error("--def needs --platform")
    if arguments.chain_file and not arguments.def_file:
        parser.error("--chain-file needs --def")

    settings = read_settings(arguments.config)
    report = Report()
    if arguments.def_file:
        sizes, directions = read_lefs(arguments.platform)
        layout = read_def(arguments.def_file)
        core = core_of(layout)
    if arguments.def_file and arguments.chains_only:
        check_scan(report, layout, directions, settings, arguments.chain_file)
    elif arguments.def_file:
        check_outline(report, layout, sizes, settings, core)
        check_macros(report, layout, sizes, settings, core)
        check_pins(report, layout, core)
        check_layers(report, layout, settings)
        check_scan(report, layout, directions, settings, arguments.chain_file)
        check_spares(report, layout, settings)
        check_state_file(report, layout, sizes, core)
        check_lanes(report, layout, sizes)
    if arguments.lef:
        check_abstract(report, read_abstract(arguments.lef), settings)

    name = "FLOORPLAN CHECK" if arguments.def_file else "LEF CHECK"
    if report.failed:
        print(f"{name} FAIL: {report.failed} checks failed")
        return 1
    print(f"{name} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
