# ============================================================================
# picture.py
# Layout pictures: cells by unit, and cell density
# ============================================================================

import argparse
import math
import re

import klayout.db as db
import klayout.lay as lay
import numpy

# ----------------------------------------------------------------------------
# Units, pin groups and colours
# ----------------------------------------------------------------------------
# Legend order. The last class takes every cell that no prefix matches. The
# reset synchronizers are placed with the APB unit and share its colour.
UNITS = [
    ("Input",               "#4e79a7", ("u_vis_in.",)),
    ("Geometry",            "#59a14f", ("u_geometry.",)),
    ("Control",             "#b07aa1", ("u_ctrl.",)),
    ("Lane 0",              "#f28e2b", ("g_lane[0].",)),
    ("Lane 1",              "#9c755f", ("g_lane[1].",)),
    ("State file",          "#e15759", ("u_state_file.",)),
    ("Tiles",               "#76b7b2", ("g_tile[",)),
    ("Drain",               "#edc948", ("u_drain.",)),
    ("APB, table, top",     "#ff9da7", ("u_apb.", "u_facet_table.", "u_reset_sync.")),
    ("Clock and repair",    "#9a9a9a", ()),
]
FILL_CELLS = ("FILLER", "DECAP")

# Spare groups are drawn as one dark mark each, a little larger than the
# group, so that a mark shows at the picture's scale.
SPARE = re.compile(r"^spare_([a-z]+\d*_\d+)_")
SPARE_COLOUR = "#202020"
SPARE_MARGIN = 0.8

# The APB unit, the facet table and the top level are flattened by synthesis,
# so their gates carry only a generated name (_1234_).
GENERATED = re.compile(r"^_\d+_$")
REGISTERS = [label for label, colour, prefixes in UNITS].index("APB, table, top")
TAP_CELLS  = ("TAPCELL",)
MACROS     = ("fakeram",)

PIN_GROUPS = [
    ("Visibility in",     ("s_axis_vis_",)),
    ("Tile drain out",    ("m_axis_tile_",)),
    ("APB, clocks, scan", ("apb_", "scan_", "clk", "pclk", "rst_n", "presetn")),
]

# Light yellow to dark red, one colour per tenth of the row area
DENSITY_COLOURS = ["#ffffe5", "#fff7bc", "#fee391", "#fec44f", "#fe9929",
                   "#ec7014", "#cc4c02", "#a63603", "#7f2704", "#4d1702"]

TEXT_COLOUR = "#202020"
OUTLINE     = "#303030"
SRAM_FILL   = "#dcdcdc"
CORE_FILL   = "#f2f2f2"
GRID        = 0.81          # three rows
OVERSAMPLE  = 2


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(path):
    section = None
    words = []
    for line in open(path):
        if section is None:
            head = line.split()
            if head and head[0] in ("UNITS", "DIEAREA", "ROW"):
                yield head[0], head
            elif head and head[0] in ("COMPONENTS", "PINS", "REGIONS"):
                section = head[0]
            continue
        if line.startswith("END " + section):
            section = None
            continue
        words.extend(line.split())
        if words and words[-1] == ";":
            yield section, words
            words = []


def numbers(words, scale):
    return [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]


def placement(words, scale):
    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
    return float(words[at + 2]) / scale, float(words[at + 3]) / scale, words[at + 5]


def read_def(path, sizes):
    layout = {"cells": [], "pins": [], "regions": {}, "rows": []}
    scale = 1000.0
    for section, words in def_statements(path):
        if section == "UNITS":
            scale = float(words[3])
        elif section == "DIEAREA":
            corners = numbers(words, scale)
            layout["die"] = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
        elif section == "ROW":
            x, y, count, step = float(words[3]) / scale, float(words[4]) / scale, int(words[7]), float(words[11]) / scale
            layout["rows"].append((x, y, x + count * step, y + sizes[words[2]][1]))
        elif section == "COMPONENTS" and ("PLACED" in words or "FIXED" in words):
            x, y, orient = placement(words, scale)
            width, height = sizes[words[2]]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            layout["cells"].append((words[1].replace("\\", ""), words[2], x, y, x + width, y + height))
        elif section == "PINS" and "SPECIAL" not in words and ("PLACED" in words or "FIXED" in words):
            x, y, orient = placement(words, scale)
            layout["pins"].append((words[1], x, y))
        elif section == "REGIONS":
            corners = numbers(words, scale)
            layout["regions"][words[1]] = [tuple(corners[i:i + 4]) for i in range(0, len(corners) - 3, 4)]
    return layout


def unit_of(name):
    for index, (label, colour, prefixes) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    if GENERATED.match(name):
        return REGISTERS
    return len(UNITS) - 1


# ----------------------------------------------------------------------------
# Drawing on a scratch layout, rendered by the layout viewer
# ----------------------------------------------------------------------------
class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    # Layers are drawn in the order they are made, the last on top
    def layer(self, fill, frame=None, width=1, dashed=False, hollow=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, width, dashed, hollow))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    # The built-in font has capitals only, and its capitals are 0.7 of its
    # nominal height.
    def text(self, layer, string, x, y, height, align="left", rotation=0):
        region = db.TextGenerator.default_generator().text(string, self.layout.dbu, height / 0.7)
        box = region.bbox()
        shift = {"left": -box.left, "centre": -box.center().x, "right": -box.right}[align]
        region.move(shift, -box.center().y)
        region.transform(db.ICplxTrans(1.0, rotation, False, db.DVector(x, y) / self.layout.dbu))
        self.top.shapes(layer).insert(region)

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        dashed = view.add_line_style("dashed", "******...")
        for index, fill, frame, line_width, is_dashed, hollow in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = index
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = 1 if hollow else 0
            properties.width = line_width
            properties.line_style = dashed if is_dashed else 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, OVERSAMPLE, 0, box, False)


# ----------------------------------------------------------------------------
# Parts shared by both pictures
# ----------------------------------------------------------------------------
def draw_macros(canvas, layout, text_height):
    sram = canvas.layer(SRAM_FILL, OUTLINE, 2)
    label = canvas.layer(TEXT_COLOUR)
    for name, master, x0, y0, x1, y1 in layout["cells"]:
        if master.startswith(MACROS):
            canvas.box(sram, x0, y0, x1, y1)
            tile = re.search(r"g_tile\[(\d+)\].*?(?:u_macro_([iq]))?$", name)
            if tile and tile.group(2):
                # A tile's I and Q macros are too narrow for the name across
                text = "%s %s" % (tile.group(1), tile.group(2).upper())
                canvas.text(label, text, (x0 + x1) / 2, (y0 + y1) / 2, 0.8 * text_height, "centre")
            elif tile:
                canvas.text(label, "Tile " + tile.group(1), (x0 + x1) / 2, (y0 + y1) / 2, 0.8 * text_height, "centre")
    return label


# The fences are the DEF's regions: the state file and, with two lanes,
# each lane. Without a state-file region, the box around the state file's
# cells is drawn instead, and the legend says so.
def draw_fence(canvas, layout):
    fence = canvas.layer("#000000", "#000000", 2, dashed=True, hollow=True)
    regions = dict(layout["regions"])
    legend = "Fences" if len(regions) > 1 else "State-file fence"
    if not regions.get("state_file"):
        cells = [cell[2:] for cell in layout["cells"] if cell[0].startswith("u_state_file.")]
        regions["state_file"] = [(min(c[0] for c in cells), min(c[1] for c in cells),
                                  max(c[2] for c in cells), max(c[3] for c in cells))]
        legend = "State-file bounding box"
    for boxes in regions.values():
        for box in boxes:
            canvas.box(fence, *box)
    return fence, legend


def draw_legend(canvas, label, entries, left, top, pitch_x, columns, text_height):
    pitch_y = 1.8 * text_height
    for index, (text, layers) in enumerate(entries):
        x = left + index % columns * pitch_x
        y = top - index // columns * pitch_y
        for layer in layers:
            canvas.box(layer, x, y - text_height / 2, x + 1.6 * text_height, y + text_height / 2)
        canvas.text(label, text, x + 2.1 * text_height, y, 0.9 * text_height)
    return top - (len(entries) - 1) // columns * pitch_y - text_height


# ----------------------------------------------------------------------------
# Grid of square bins from the core's corner, so that a bin holds whole rows
# ----------------------------------------------------------------------------
def core_grid(layout, size):
    left = min(row[0] for row in layout["rows"])
    bottom = min(row[1] for row in layout["rows"])
    shape = (math.ceil((max(row[2] for row in layout["rows"]) - left) / size),
             math.ceil((max(row[3] for row in layout["rows"]) - bottom) / size))
    return left, bottom, shape


def bin_areas(boxes, left, bottom, size, shape):
    areas = numpy.zeros(shape)
    if not boxes:
        return areas
    boxes = numpy.array(boxes, dtype=float)
    first = numpy.floor((boxes[:, :2] - (left, bottom)) / size).astype(int)
    last = numpy.floor((boxes[:, 2:] - (left, bottom) - 1e-6) / size).astype(int)
    span = last - first
    for i in range(span[:, 0].max() + 1):
        for j in range(span[:, 1].max() + 1):
            bx, by = first[:, 0] + i, first[:, 1] + j
            dx = numpy.minimum(boxes[:, 2], left + (bx + 1) * size) - numpy.maximum(boxes[:, 0], left + bx * size)
            dy = numpy.minimum(boxes[:, 3], bottom + (by + 1) * size) - numpy.maximum(boxes[:, 1], bottom + by * size)
            inside = (dx > 0) & (dy > 0) & (bx >= 0) & (by >= 0) & (bx < shape[0]) & (by < shape[1])
            numpy.add.at(areas, (bx[inside], by[inside]), dx[inside] * dy[inside])
    return areas


# ----------------------------------------------------------------------------
# Cells coloured by unit, with macros, fence and pin groups
# ----------------------------------------------------------------------------
def draw_units(layout, path, width):
    canvas = Canvas()
    x0, y0, x1, y1 = layout["die"]
    text_height = 0.016 * (x1 - x0)

    # Logic cell area per unit in grid squares
    classes = [[] for unit in UNITS]
    spares = {}
    for name, master, cx0, cy0, cx1, cy1 in layout["cells"]:
        group = SPARE.match(name)
        if group:
            box = spares.get(group.group(1), (cx0, cy0, cx1, cy1))
            spares[group.group(1)] = (min(box[0], cx0), min(box[1], cy0), max(box[2], cx1), max(box[3], cy1))
        elif not master.startswith(MACROS + FILL_CELLS + TAP_CELLS):
            classes[unit_of(name)].append((cx0, cy0, cx1, cy1))
    left, bottom, shape = core_grid(layout, GRID)
    areas = numpy.array([bin_areas(boxes, left, bottom, GRID, shape) for boxes in classes])
    rows = bin_areas(layout["rows"], left, bottom, GRID, shape)

    # A square whose logic cells cover a quarter of it or more takes the
    # colour of the unit with the most area there. Single cells drawn at
    # this scale are under a pixel high and only add noise and bytes.
    winner = numpy.where(areas.sum(axis=0) >= 0.25 * GRID * GRID, areas.argmax(axis=0), len(UNITS))
    winner[rows < 0.5 * GRID * GRID] = -1
    canvas.box(canvas.layer("#ffffff", OUTLINE), x0, y0, x1, y1)
    unit_layers = [canvas.layer(colour) for label, colour, prefixes in UNITS] + [canvas.layer(CORE_FILL)]
    for unit, layer in enumerate(unit_layers):
        squares = db.Region()
        for i, j in zip(*numpy.nonzero(winner == unit)):
            square = db.DBox(left + i * GRID, bottom + j * GRID, left + (i + 1) * GRID, bottom + (j + 1) * GRID)
            squares.insert(square.to_itype(canvas.layout.dbu))
        canvas.top.shapes(layer).insert(squares.merged())

    # Macros, fence and spare groups
    label = draw_macros(canvas, layout, text_height)
    fence, fence_legend = draw_fence(canvas, layout)
    spare_layer = canvas.layer(SPARE_COLOUR)
    for gx0, gy0, gx1, gy1 in spares.values():
        canvas.box(spare_layer, gx0 - SPARE_MARGIN, gy0 - SPARE_MARGIN, gx1 + SPARE_MARGIN, gy1 + SPARE_MARGIN)

    # Pin groups, a short mark per pin outside the die edge
    marks = canvas.layer(OUTLINE)
    mark = 0.012 * (x1 - x0)
    groups = {}
    for name, px, py in layout["pins"]:
        group = next((text for text, prefixes in PIN_GROUPS if name.startswith(prefixes)), "Other pins")
        side = min((px - x0, "west"), (x1 - px, "east"), (py - y0, "south"), (y1 - py, "north"))[1]
        if side in ("west", "east"):
            edge = x0 - mark if side == "west" else x1
            canvas.box(marks, edge, py - 0.05, edge + mark, py + 0.05)
        else:
            edge = y0 - mark if side == "south" else y1
            canvas.box(marks, px - 0.05, edge, px + 0.05, edge + mark)
        groups.setdefault((group, side), []).append((px, py))
    gap = mark + 0.9 * text_height
    for (group, side), points in groups.items():
        middle = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
        start = min(p[0] for p in points)
        if side == "west":
            canvas.text(label, group, x0 - gap, middle, text_height, "centre", 90)
        elif side == "east":
            canvas.text(label, group, x1 + gap, middle, text_height, "centre", 270)
        elif side == "south":
            canvas.text(label, group, start, y0 - gap, text_height)
        else:
            canvas.text(label, group, start, y1 + gap, text_height)

    # Legend below the die
    entries = [(UNITS[unit][0], [unit_layers[unit]]) for unit in range(len(UNITS))]
    entries.append((fence_legend, [fence]))
    if spares:
        entries.append(("Spare groups", [spare_layer]))
    lowest = draw_legend(canvas, label, entries, x0, y0 - 2 * gap - 0.5 * text_height,
                         (x1 - x0) / 4, 4, text_height)

    margin = gap + 0.6 * text_height
    canvas.save(path, db.DBox(x0 - margin, lowest, x1 + margin, y1 + margin), width)


# ----------------------------------------------------------------------------
# Cell density in square bins, as cell area over row area
# ----------------------------------------------------------------------------
def draw_density(layout, path, width, size):
    canvas = Canvas()
    x0, y0, x1, y1 = layout["die"]
    text_height = 0.016 * (x1 - x0)

    left, bottom, shape = core_grid(layout, size)
    cells = [cell[2:] for cell in layout["cells"] if not cell[1].startswith(FILL_CELLS + MACROS)]
    row_area = bin_areas(layout["rows"], left, bottom, size, shape)
    cell_area = bin_areas(cells, left, bottom, size, shape)

    # Bins with under a fifth of their area in rows are left blank
    canvas.box(canvas.layer("#ffffff", OUTLINE), x0, y0, x1, y1)
    steps = [canvas.layer(colour) for colour in DENSITY_COLOURS]
    for i, j in zip(*numpy.nonzero(row_area > 0.2 * size * size)):
        density = cell_area[i, j] / row_area[i, j]
        step = min(int(density * len(steps)), len(steps) - 1)
        canvas.box(steps[step], left + i * size, bottom + j * size, left + (i + 1) * size, bottom + (j + 1) * size)

    # Macros and fence
    label = draw_macros(canvas, layout, text_height)
    fence, fence_legend = draw_fence(canvas, layout)

    # Legend below the die
    top = y0 - 1.5 * text_height
    canvas.text(label, "Cell area over row area in %g um bins" % size, x0, top, 0.9 * text_height)
    frame = canvas.layer(OUTLINE, OUTLINE, hollow=True)
    entries = [("%d-%d%%" % (10 * k, 10 * k + 10), [layer, frame]) for k, layer in enumerate(steps)]
    entries.append((fence_legend, [fence]))
    lowest = draw_legend(canvas, label, entries, x0, top - 1.8 * text_height, (x1 - x0) / 6, 6, text_height)

    margin = 0.02 * (x1 - x0)
    canvas.save(path, db.DBox(x0 - margin, lowest, x1 + margin, y1 + margin), width)


def main():
    parser = argparse.ArgumentParser(description="Layout pictures of the slice")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--density", action="store_true")
    parser.add_argument("--bin", type=float, default=2.7)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, read_sizes(arguments.lef))
    if arguments.density:
        draw_density(layout, arguments.png, arguments.width, arguments.bin)
    else:
        draw_units(layout, arguments.png, arguments.width)


if __name__ == "__main__":
    main()
