#!/usr/bin/env python3
# ============================================================================
# clear_def.py
# Cut, splice and layer comparison of the fix's DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

# Cut layer of each via, by the start of its name
VIA_CUTS = [("VIA12", "V1"), ("via1_2", "V1"), ("VIA23", "V2"), ("via2_3", "V2"), ("VIA34", "V3"),
            ("via3_4", "V3"), ("VIA45", "V4"), ("via4_5", "V4"), ("VIA56", "V5"), ("via5_6", "V5"),
            ("VIA67", "V6"), ("via6_7", "V6"), ("VIA78", "V7"), ("via7_8", "V7"), ("VIA89", "V8"),
            ("via8_9", "V8")]

# Layers that the fix may change, and the rest that it must hold
CHANGED = {"M1", "V1", "M2", "V2", "M3"}
ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9",
         "V9", "Pad"]


def via_cut(name):
    for prefix, cut in VIA_CUTS:
        if name.startswith(prefix):
            return cut
    raise SystemExit(f"clear_def: via {name} has no known cut layer")


def via_layers(name):
    cut = via_cut(name)
    index = ORDER.index(cut)
    return ORDER[index - 1], ORDER[index + 1]


# ----------------------------------------------------------------------------
# DEF sections and net routing
# ----------------------------------------------------------------------------
def read_def(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def net_blocks(lines, start, end):
    """Each net of a NETS section: name, first and last line."""
    blocks = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"^    - (\S+)", line)
        if not match:
            raise SystemExit(f"clear_def: unexpected line {index + 1}: {line}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        blocks[match.group(1)] = (first, index)
        order.append(match.group(1))
        index += 1
    return blocks, order


def parse_point(tokens, position, last):
    """A point '( x y [ext] )', with '*' for a repeated coordinate."""
    assert tokens[position] == "("
    close = tokens.index(")", position)
    values = tokens[position + 1:close]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) > 2 else None
    return (x, y, ext), close + 1


def parse_routing(text):
    """Routing of a net as primitives: segments, vias and patches."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    elements = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("+", "ROUTED", "NEW", "FIXED", "COVER"):
            position += 1
            continue
        layer = token
        position += 1
        last = None
        taper = False
        while position < len(tokens) and tokens[position] not in ("NEW", "+"):
            token = tokens[position]
            if token == "(":
                point, position = parse_point(tokens, position, last or (0, 0))
                if last is not None:
                    elements.append(("seg", layer, last[0], last[1], point[0], point[1], last[2], point[2], taper))
                last = point
            elif token == "RECT":
                box, position = parse_rect(tokens, position + 1)
                elements.append(("rect", layer, last[0], last[1]) + box)
            elif token == "TAPER":
                # the default rule for this path of a net with a wider one
                taper = True
                position += 1
            elif token in ("MASK", "VIRTUAL"):
                raise SystemExit(f"clear_def: routing keyword {token} is not handled")
            elif token in ("TAPERRULE", "STYLE"):
                raise SystemExit(f"clear_def: routing keyword {token} is not handled")
            else:
                elements.append(("via", token, last[0], last[1]))
                lower, upper = via_layers(token)
                layer = upper if layer == lower else lower
                position += 1
    return elements


def parse_rect(tokens, position):
    assert tokens[position] == "("
    values = tokens[position + 1:position + 5]
    assert tokens[position + 5] == ")"
    return tuple(int(value) for value in values), position + 6


def split_net(lines, first, last):
    """Header (pins and properties) and routing text of one net."""
    text = "\n".join(lines[first:last + 1])
    body = text.rstrip()
    assert body.endswith(";")
    body = body[:-1]
    match = re.search(r"\+ ROUTED", body)
    if not match:
        return body, "", []
    header = body[:match.start()].rstrip()
    routing = body[match.start():]
    # properties after the routing would be lost on writing it again
    if re.search(r"\+ (?!ROUTED)[A-Z]", routing):
        raise SystemExit(f"clear_def: a property follows the routing of {lines[first].split()[1]}")
    return header, routing, parse_routing(routing)


def format_element(element):
    kind = element[0]
    if kind == "seg":
        _, layer, x1, y1, x2, y2, ext1, ext2, taper = element
        first = f"( {x1} {y1}{'' if ext1 is None else ' ' + str(ext1)} )"
        second = f"( {x2} {y2}{'' if ext2 is None else ' ' + str(ext2)} )"
        return f"{layer}{' TAPER' if taper else ''} {first} {second}"
    if kind == "via":
        _, name, x, y = element
        return f"{via_layers(name)[0]} ( {x} {y} ) {name}"
    _, layer, x, y, x1, y1, x2, y2 = element
    return f"{layer} ( {x} {y} ) RECT ( {x1} {y1} {x2} {y2} )"


def write_net(header, elements):
    if not elements:
        return [header + " ;"]
    lines = [header]
    for index, element in enumerate(elements):
        lead = "      + ROUTED " if index == 0 else "      NEW "
        lines.append(lead + format_element(element))
    lines[-1] += " ;"
    return lines


def element_layers(element):
    if element[0] == "via":
        lower, upper = via_layers(element[1])
        return {lower, via_cut(element[1]), upper}
    return {element[1]}


def held_element(element):
    """A via belongs to the held layers when its cut does."""
    if element[0] == "via":
        return via_cut(element[1]) not in CHANGED
    return element[1] not in CHANGED


# ----------------------------------------------------------------------------
# Connectivity of one net's routing and pins
# ----------------------------------------------------------------------------
def on_segment(x, y, element, slack=0):
    _, _, x1, y1, x2, y2, _, _, _ = element
    return (min(x1, x2) - slack <= x <= max(x1, x2) + slack) and (min(y1, y2) - slack <= y <= max(y1, y2) + slack)


def in_box(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def anchors(element):
    """Points and layers where an element can meet another."""
    kind = element[0]
    if kind == "seg":
        return [(element[1], element[2], element[3]), (element[1], element[4], element[5])]
    if kind == "via":
        lower, upper = via_layers(element[1])
        return [(lower, element[2], element[3]), (upper, element[2], element[3])]
    return [(element[1], element[2], element[3])]


def touches(element, layer, x, y):
    kind = element[0]
    if kind == "seg":
        return element[1] == layer and on_segment(x, y, element)
    if kind == "via":
        return layer in via_layers(element[1]) and (element[2], element[3]) == (x, y)
    return element[1] == layer and (element[2], element[3]) == (x, y)


def components(elements, pins):
    """Groups of connected elements and pins; pins are (name, [(layer, box)])."""
    parent = list(range(len(elements) + len(pins)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(a, b):
        parent[find(a)] = find(b)

    by_layer = defaultdict(list)
    for index, element in enumerate(elements):
        for layer in element_layers(element):
            by_layer[layer].append(index)
    for index, element in enumerate(elements):
        for layer, x, y in anchors(element):
            for other in by_layer[layer]:
                if other != index and touches(elements[other], layer, x, y):
                    join(index, other)
    for pin_index, (_, shapes) in enumerate(pins):
        node = len(elements) + pin_index
        for pin_layer, box in shapes:
            for index in by_layer[pin_layer]:
                for layer, x, y in anchors(elements[index]):
                    if layer == pin_layer and in_box(x, y, box):
                        join(node, index)
    return [find(item) for item in range(len(parent))]


def dangling_end(elements, index, pins):
    """An end of an element on a changeable layer that meets nothing."""
    element = elements[index]
    for layer, x, y in anchors(element):
        if any(layer == pin_layer and in_box(x, y, box) for _, shapes in pins for pin_layer, box in shapes):
            continue
        # a patch widens a wire where it is, and joins nothing by itself
        met = any(other != index and elements[other][0] != "rect" and touches(elements[other], layer, x, y)
                  for other in range(len(elements)))
        if not met:
            return True
    return False


def prune(elements, pins):
    """Removes, on the changeable layers, what a cut left hanging."""
    removed = []
    again = True
    while again:
        again = False
        for index, element in enumerate(elements):
            if held_element(element):
                continue
            # a wire under a held via stays, or the via's pad alone would be
            # under the layer's minimum area
            if element[0] == "seg" and any(
                    other[0] == "via" and held_element(other) and touches(element, via_layers(other[1])[0], other[2],
                                                                           other[3])
                    for other in elements):
                continue
            if element[0] == "seg":
                # a segment that something meets in its middle stays
                if any(other != index and touches(element, *anchor)
                       for other in range(len(elements)) for anchor in anchors(elements[other])
                       if (anchor[1], anchor[2]) not in ((element[2], element[3]), (element[4], element[5]))):
                    continue
            if dangling_end(elements, index, pins):
                removed.append(element)
                del elements[index]
                again = True
                break
    return removed


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
def read_edits(path):
    edits = {"pin": defaultdict(list), "branch": [], "cut": [], "keep": defaultdict(list), "new": [],
             "member": defaultdict(list)}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "pin":
                edits["pin"][fields[1]].append((fields[2], tuple(int(value) for value in fields[3:7])))
            elif kind == "branch":
                edits["branch"].append((fields[1], fields[2], fields[3]))
            elif kind == "cut":
                edits["cut"].append((fields[1], fields[2]))
            elif kind == "keep":
                edits["keep"][fields[1]].append(fields[2])
            elif kind == "new":
                edits["new"].append(fields[1])
            elif kind == "member":
                edits["member"][fields[1]].append(fields[2])
            else:
                raise SystemExit(f"clear_def: unknown edit {kind}")
    return edits


def lands_on(element, shapes):
    """A via from the pin's layer inside the pin, or a shape on the pin's
    layer that ends in it."""
    for layer, box in shapes:
        if element[0] == "via" and via_layers(element[1])[0] == layer and in_box(element[2], element[3], box):
            return True
        if element[0] in ("seg", "rect") and element[1] == layer \
                and any(in_box(x, y, box) for _, x, y in anchors(element)):
            return True
    return False


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def cut(arguments):
    lines = read_def(arguments.input)
    edits = read_edits(arguments.edits)
    start, end = section(lines, "NETS")
    blocks, _ = net_blocks(lines, start, end)
    report = []
    by_net = defaultdict(list)
    for net, pin in edits["cut"]:
        by_net[net].append(pin)

    replaced = {}
    for net, cuts in sorted(by_net.items()):
        name = def_name(net)
        if name not in blocks:
            raise SystemExit(f"clear_def: net {net} is not in {arguments.input}")
        first, last = blocks[name]
        header, _, elements = split_net(lines, first, last)
        keep = [(pin, edits["pin"][pin]) for pin in edits["keep"][net]]
        taken = []
        for pin in cuts:
            on_pin = [element for element in elements if lands_on(element, edits["pin"][pin])]
            if not on_pin:
                raise SystemExit(f"clear_def: no wiring of {net} lands on {pin}")
            for element in on_pin:
                elements.remove(element)
            taken.extend(on_pin)
        pruned = prune(elements, keep)
        held = [element for element in taken + pruned if held_element(element)]
        if held:
            raise SystemExit(f"clear_def: the cut of {', '.join(cuts)} from {net} reaches a held layer")
        report.append(f"cut {net} at {', '.join(cuts)}: {len(taken)} shapes on the pins and "
                      f"{len(pruned)} left hanging removed")
        groups = components(elements, keep)
        pin_groups = {groups[len(elements) + index] for index in range(len(keep))}
        if len(pin_groups) > 1:
            raise SystemExit(f"clear_def: the cut leaves {net} in {len(pin_groups)} parts")
        replaced[first] = (last, write_net(header, elements))

    write_with(lines, replaced, arguments.output)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def write_with(lines, replaced, path):
    out = []
    index = 0
    while index < len(lines):
        if index in replaced:
            last, new_lines = replaced[index]
            out.extend(new_lines)
            index = last + 1
        else:
            out.append(lines[index])
            index += 1
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def splice(arguments):
    lines = read_def(arguments.input)
    routed = read_def(arguments.routed)
    edits = read_edits(arguments.edits)
    start, end = section(lines, "NETS")
    blocks, _ = net_blocks(lines, start, end)
    routed_start, routed_end = section(routed, "NETS")
    routed_blocks, _ = net_blocks(routed, routed_start, routed_end)

    # Each branch was routed in the scratch session as a net of its own,
    # listed with the net that it joins; a new net was routed under its name
    targets = defaultdict(list)
    with open(arguments.branches) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                targets[fields[1]].append(fields[0])
    for net in edits["new"]:
        targets[net].append(net)

    report = []
    replaced = {}
    for net, sources in sorted(targets.items()):
        name = def_name(net)
        first, last = blocks[name]
        header, _, elements = split_net(lines, first, last)
        added = []
        for source in sources:
            if source not in routed_blocks:
                raise SystemExit(f"clear_def: the scratch routing has no net {source}")
            _, _, branch = split_net(routed, *routed_blocks[source])
            if not branch:
                raise SystemExit(f"clear_def: {source} was not routed")
            for element in branch:
                if element_layers(element) - CHANGED:
                    raise SystemExit(f"clear_def: {source} is routed on {sorted(element_layers(element) - CHANGED)}")
            added.extend(branch)
        elements.extend(added)

        # every wired pin of the net and every new one must now be joined
        pins = [(pin, edits["pin"][pin]) for pin in edits["keep"][net]]
        pins += [(pin, edits["pin"][pin]) for target, pin, _ in edits["branch"] if target == net]
        pins += [(pin, edits["pin"][pin]) for pin in edits["member"][net]]
        groups = components(elements, pins)
        pin_groups = defaultdict(list)
        for index, (pin, _) in enumerate(pins):
            pin_groups[groups[len(elements) + index]].append(pin)
        if len(pin_groups) != 1:
            apart = " | ".join(", ".join(names) for names in pin_groups.values())
            raise SystemExit(f"clear_def: after the splice {net} is in {len(pin_groups)} parts: {apart}")
        report.append(f"splice {net}: {len(added)} shapes from {', '.join(sources)}, {len(pins)} pins joined")
        replaced[first] = (last, write_net(header, elements))

    write_with(lines, replaced, arguments.output)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


# ----------------------------------------------------------------------------
# Held layers: every shape on them, net by net, in both DEFs
# ----------------------------------------------------------------------------
def held_shapes(path):
    """Shapes of every net by layer, a via by its cut, and the fixed sections."""
    lines = read_def(path)
    shapes = Counter()
    start, end = section(lines, "NETS")
    blocks, _ = net_blocks(lines, start, end)
    for name, (first, last) in blocks.items():
        _, _, elements = split_net(lines, first, last)
        for element in elements:
            layer = via_cut(element[1]) if element[0] == "via" else element[1]
            shapes[(layer, name, element)] += 1
    fixed = {}
    for title in ("SPECIALNETS", "COMPONENTS", "PINS", "DIEAREA"):
        if title == "DIEAREA":
            fixed[title] = [line for line in lines if line.startswith("DIEAREA")]
        else:
            first, last = section(lines, title)
            fixed[title] = lines[first:last + 1]
    return shapes, fixed


def compare(arguments):
    start_shapes, start_fixed = held_shapes(arguments.start)
    fixed_shapes, fixed_fixed = held_shapes(arguments.fixed)
    failing = False
    report = []
    by_layer_start = Counter(layer for layer, _, _ in start_shapes.elements())
    by_layer_fixed = Counter(layer for layer, _, _ in fixed_shapes.elements())
    removed_shapes = start_shapes - fixed_shapes
    added_shapes = fixed_shapes - start_shapes
    report.append(f"{'layer':8s} {'start':>10s} {'fixed':>10s} {'removed':>8s} {'added':>8s}")
    for layer in ORDER:
        removed = sum(count for (name, _, _), count in removed_shapes.items() if name == layer)
        added = sum(count for (name, _, _), count in added_shapes.items() if name == layer)
        # The layers that the fix may change are reported, and only the held ones judged
        note = "  may change" if layer in CHANGED else ""
        report.append(f"{layer:8s} {by_layer_start[layer]:10d} {by_layer_fixed[layer]:10d} {removed:8d} {added:8d}"
                      f"{note}")
        if layer not in CHANGED and (removed or added):
            failing = True
    changed = [layer for layer in ORDER
               if any(name == layer for name, _, _ in removed_shapes) or any(name == layer for name, _, _ in added_shapes)]
    report.append(f"Layers changed: {', '.join(changed) if changed else 'none'}")
    for title in start_fixed:
        same = start_fixed[title] == fixed_fixed[title]
        report.append(f"{title:12s} {'unchanged' if same else 'CHANGED'}")
        if not same:
            failing = True
    report.append(f"Result: {'fail' if failing else 'pass'}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failing else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cut")
    command.add_argument("--input", required=True)
    command.add_argument("--edits", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--report", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--input", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--branches", required=True)
    command.add_argument("--edits", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--report", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--start", required=True)
    command.add_argument("--fixed", required=True)
    command.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.command == "cut":
        cut(arguments)
    elif arguments.command == "splice":
        splice(arguments)
    else:
        sys.exit(compare(arguments))


if __name__ == "__main__":
    main()
