#!/usr/bin/env python3
# =============================================================================
# eco2_picture.py : rewired spares and rerouted nets of ECO 2
# =============================================================================

import argparse
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import (MARGIN, PHYSICAL_CELLS, UNITS, Canvas, draw_cells, read_def, read_lef,
                          text_mask, write_png)

# -----------------------------------------------------------------------------
# Colours and sizes
# -----------------------------------------------------------------------------

DIE_FILL     = "#f4f4f4"
DIE_OUTLINE  = "#505050"
MACRO_FILL   = "#dcdcdc"
MACRO_EDGE   = "#202020"
REWIRED      = "#d0021b"
MOVED        = "#f5a623"
MOVED_PALE   = "#f7cf8f"
SPARE        = "#1f5fbf"
PANEL_EDGE   = "#1f5fbf"
LEADER       = "#404040"
VIA_COLOUR   = "#000000"

LAYERS = {
    "M1": "#9e9e9e",
    "M2": "#2f6fd6",
    "M3": "#1e9e3a",
    "M4": "#e07b00",
    "M5": "#c2185b",
    "M6": "#7b3fb5",
    "M7": "#00838f",
    "M8": "#6d4c41",
    "M9": "#455a64",
}
OTHER_LAYER = "#000000"

PANEL_MARGIN = 4.0
PANEL_HEIGHT = 620
LEGEND_ROW   = 17

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def fail(message):
    sys.exit(f"eco2_picture: {message}")


# -----------------------------------------------------------------------------
# Nets and their wiring
# -----------------------------------------------------------------------------

# Wiring is kept as the sorted list of its NEW statements, so a net that was
# written out in another order with the same wires does not count as moved.
def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    if not header:
        fail(f"no NETS section in {path}")
    end = re.compile(r"^END NETS\b", re.M).search(text, header.end())
    if not end:
        fail(f"NETS section of {path} has no END NETS")

    nets = {}
    statements = text[header.end():end.start()].split(";")
    if statements[-1].strip():
        fail(f"NETS section of {path} ends inside a net")
    for statement in statements[:-1]:
        parts = re.split(r"\s\+\s", statement)
        words = parts[0].split()
        if len(words) < 2 or words[0] != "-":
            fail(f"NETS section of {path} has an unparsed statement: {statement.strip()[:80]}")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0]))
        wiring = []
        for option in parts[1:]:
            option = option.split(None, 1)
            if option and option[0] in WIRING and len(option) > 1:
                wiring += [" ".join(piece.split()) for piece in re.split(r"\sNEW\s", option[1])]
        nets[words[1]] = (pins, tuple(sorted(wiring)))

    if len(nets) != int(header.group(1)):
        fail(f"NETS section of {path} holds {len(nets)} nets, its header says {header.group(1)}")
    return nets


# Each statement gives its wires, vias and patches in microns.
def shapes_of(wiring, dbu):
    wires, vias, patches = [], [], []
    for statement in wiring:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                last = points[-1] if points else (0.0, 0.0)
                x = last[0] if values[0] == "*" else int(values[0]) / dbu
                y = last[1] if values[1] == "*" else int(values[1]) / dbu
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                left, bottom, right, top = (int(value) / dbu for value in tokens[index + 2:close])
                x, y = points[-1]
                patches.append((layer, (x + left, y + bottom, x + right, y + top)))
                index = close + 1
            elif token in ("TAPER", "MASK", "STYLE", "TAPERRULE", "VIRTUAL"):
                index += 1 if token == "TAPER" else 2
            else:
                if points:
                    vias.append((token, points[-1]))
                index += 1
        for start, end in zip(points, points[1:]):
            wires.append((layer, start, end))
    return wires, vias, patches


def read_mapping(path):
    functions = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "function":
                continue
            if len(words) < 3:
                fail(f"unparsed line in {path}: {line.strip()}")
            functions[words[2]] = words[0]
    return functions


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

class View:
    def __init__(self, left, top, scale, window):
        self.left, self.top, self.scale = left, top, scale
        self.window = window
        self.width = int(round((window[2] - window[0]) * scale))
        self.height = int(round((window[3] - window[1]) * scale))

    def x(self, value):
        return self.left + (value - self.window[0]) * self.scale

    def y(self, value):
        return self.top + (self.window[3] - value) * self.scale

    def rectangle(self, box):
        return self.x(box[0]), self.y(box[3]), self.x(box[2]), self.y(box[1])


def clip_to(canvas, view, draw):
    # Shapes of the enlarged panel must not spill over its edge.
    saved = canvas.pixels
    region = saved[view.top:view.top + view.height, view.left:view.left + view.width]
    canvas.pixels = region
    offset = View(0, 0, view.scale, view.window)
    draw(offset)
    canvas.pixels = saved


def wire(canvas, view, start, end, colour, thick):
    x0, x1 = sorted((view.x(start[0]), view.x(end[0])))
    y0, y1 = sorted((view.y(start[1]), view.y(end[1])))
    half = thick / 2
    canvas.fill(x0 - half, y0 - half, x1 + half, y1 + half, colour)


def line(canvas, start, end, colour):
    steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1]))) * 2 + 1
    for step in range(steps + 1):
        x = start[0] + (end[0] - start[0]) * step / steps
        y = start[1] + (end[1] - start[1]) * step / steps
        canvas.fill(x, y, x + 1, y + 1, colour)


def pale_cells(canvas, view, cells):
    boxes = numpy.array(cells, dtype=float).reshape(-1, 4)
    window = view.window
    inside = (boxes[:, 2] > window[0]) & (boxes[:, 0] < window[2]) & (boxes[:, 3] > window[1]) & (boxes[:, 1] < window[3])
    boxes = boxes[inside]
    boxes[:, 0::2] = numpy.clip(boxes[:, 0::2], window[0], window[2]) - window[0]
    boxes[:, 1::2] = numpy.clip(boxes[:, 1::2], window[1], window[3]) - window[1]
    size = (window[2] - window[0], window[3] - window[1])
    draw_cells(canvas, boxes, numpy.full(len(boxes), len(UNITS)), view.left, view.top, view.scale, size)
    region = canvas.pixels[view.top:view.top + view.height, view.left:view.left + view.width]
    region[:] = 0.45 * region + 0.55 * 255.0


def macros_in(canvas, view, macros):
    for box in macros:
        if box[2] <= view.window[0] or box[0] >= view.window[2] or box[3] <= view.window[1] or box[1] >= view.window[3]:
            continue
        x0, y0, x1, y1 = view.rectangle(box)
        canvas.fill(x0, y0, x1, y1, MACRO_FILL)
        canvas.outline(x0, y0, x1, y1, MACRO_EDGE)


def overlaps(first, second, pad=2):
    return not (first[2] + pad <= second[0] or second[2] + pad <= first[0] or
                first[3] + pad <= second[1] or second[3] + pad <= first[1])


# Labels are placed greedily, each at the nearest free spot around its spare
# and joined to it by a leader line, because the spares of one cluster sit
# within a few rows of each other.
def place_labels(canvas, view, spares, functions):
    blocked = [spare_box for _, spare_box in spares]
    placed = []
    bounds = (view.left, view.top, view.left + view.width, view.top + view.height)
    for name, box in sorted(spares, key=lambda item: (-item[1][3], item[1][0])):
        label = functions.get(name, name)
        height, width = text_mask(label).shape
        width, height = width + 4, height + 2
        anchor_x = (box[0] + box[2]) / 2
        anchor_y = (box[1] + box[3]) / 2
        spot = None
        for radius in range(14, 400, 4):
            for step in range(24):
                angle = 2 * math.pi * step / 24
                x = anchor_x + radius * math.cos(angle)
                y = anchor_y - radius * math.sin(angle)
                left = x if math.cos(angle) > 0.2 else x - width if math.cos(angle) < -0.2 else x - width / 2
                top = y - height if math.sin(angle) > 0.2 else y if math.sin(angle) < -0.2 else y - height / 2
                candidate = (left, top, left + width, top + height)
                if candidate[0] < bounds[0] + 2 or candidate[1] < bounds[1] + 2 or \
                        candidate[2] > bounds[2] - 2 or candidate[3] > bounds[3] - 2:
                    continue
                if any(overlaps(candidate, other) for other in blocked + placed):
                    continue
                spot = candidate
                break
            if spot:
                break
        if spot is None:
            fail(f"no room for the label of {name}")
        placed.append(spot)
        near_x = min(max(anchor_x, spot[0]), spot[2])
        near_y = min(max(anchor_y, spot[1]), spot[3])
        line(canvas, (anchor_x, anchor_y), (near_x, near_y), LEADER)
    for spot, (name, _) in zip(placed, sorted(spares, key=lambda item: (-item[1][3], item[1][0]))):
        canvas.fill(*spot, "#ffffff")
        canvas.outline(*spot, SPARE)
        canvas.text(functions.get(name, name), spot[0] + 2, (spot[1] + spot[3]) / 2, anchor=(0.0, 0.5))


def legend_columns(width, entries):
    column_width = 28 + max(text_mask(text).shape[1] for text, *_ in entries)
    columns = max(1, width // column_width)
    return columns, width // columns, LEGEND_ROW * ((len(entries) + columns - 1) // columns)


def legend(canvas, left, top, width, entries):
    columns, column_width, _ = legend_columns(width, entries)
    for index, (text, colour, style) in enumerate(entries):
        row, column = divmod(index, columns)
        x, y = left + column * column_width, top + row * LEGEND_ROW
        if style == "box":
            canvas.fill(x, y + 2, x + 12, y + 12, "#ffffff")
            canvas.outline(x, y + 2, x + 12, y + 12, colour)
            canvas.outline(x + 1, y + 3, x + 11, y + 11, colour)
        elif style == "frame":
            canvas.outline(x, y + 2, x + 12, y + 12, colour)
        elif style == "line":
            canvas.fill(x, y + 6, x + 12, y + 9, colour)
        else:
            canvas.fill(x, y + 2, x + 12, y + 12, colour)
        canvas.text(text, x + 18, y + 7, anchor=(0.0, 0.5))


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Picture of the spares and nets that a metal-only ECO changed.")
    parser.add_argument("start_def")
    parser.add_argument("result_def")
    parser.add_argument("used_spares")
    parser.add_argument("png_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--mapping")
    parser.add_argument("--nets-out")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    for path in (arguments.start_def, arguments.result_def, arguments.used_spares, arguments.mapping):
        if path and not os.path.isfile(path):
            fail(f"no file {path}")
    if not os.path.isdir(arguments.lef_dir):
        fail(f"no LEF folder {arguments.lef_dir}")

    masters = read_lef(arguments.lef_dir)
    if not masters:
        fail(f"no LEF in {arguments.lef_dir}")
    functions = read_mapping(arguments.mapping) if arguments.mapping else {}
    with open(arguments.used_spares) as handle:
        used = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not used:
        fail(f"no spare in {arguments.used_spares}")

    # Rerouted nets
    start_nets = read_nets(arguments.start_def)
    result_nets = read_nets(arguments.result_def)
    rerouted, rewired, moved = [], set(), set()
    for name in set(start_nets) | set(result_nets):
        before, after = start_nets.get(name), result_nets.get(name)
        if before and after and before[1] == after[1]:
            continue
        rerouted.append(name)
        if before and after and before[0] == after[0]:
            moved.add(name)
        else:
            rewired.add(name)
    rerouted.sort()
    added = sum(name not in start_nets for name in rerouted)
    removed = sum(name not in result_nets for name in rerouted)
    print(f"eco2_picture: {len(rerouted)} nets rerouted, {len(rewired)} with changed pins "
          f"({added} new, {removed} removed), {len(moved)} with the same pins and moved wires")
    if arguments.nets_out:
        with open(arguments.nets_out, "w") as handle:
            handle.writelines(name + "\n" for name in rerouted)

    # Cells of the result
    design = read_def(arguments.result_def)
    dbu = float(design["units"])
    die = [value / dbu for value in design["die"]]
    die_size = (die[2] - die[0], die[3] - die[1])
    if die[0] or die[1]:
        fail("die origin is not at (0, 0)")
    cells, macros, spares = [], [], {}
    for name, master, x, y, orient in design["components"]:
        if PHYSICAL_CELLS.match(master):
            continue
        if master not in masters:
            fail(f"no LEF for {master}")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if masters[master]["class"] == "BLOCK":
            macros.append(box)
        else:
            cells.append(box)
        if name in used:
            spares[name] = box
    missing = [name for name in used if name not in spares]
    if missing:
        fail(f"{len(missing)} used spares are not in {arguments.result_def}: {' '.join(missing[:5])}")

    # Wires of the result
    shapes = {}
    for name in rerouted:
        if name in result_nets:
            shapes[name] = shapes_of(result_nets[name][1], dbu)

    # The panel spans the spares and the nets that the ECO added. Rewired
    # nets of the start can run far across the die, so they are clipped.
    xs = [value for box in spares.values() for value in box[0::2]]
    ys = [value for box in spares.values() for value in box[1::2]]
    for name in set(result_nets) - set(start_nets):
        for _, start, end in shapes[name][0]:
            xs += [start[0], end[0]]
            ys += [start[1], end[1]]
    window = [min(xs) - PANEL_MARGIN, min(ys) - PANEL_MARGIN, max(xs) + PANEL_MARGIN, max(ys) + PANEL_MARGIN]
    window = [max(0.0, window[0]), max(0.0, window[1]), min(die_size[0], window[2]), min(die_size[1], window[3])]

    # Layout of the page
    inner = arguments.width - 2 * MARGIN
    full = View(MARGIN, MARGIN, inner / die_size[0], [0.0, 0.0, die_size[0], die_size[1]])
    full_entries = [
        (f"net with changed pins ({len(rewired)})", REWIRED, "line"),
        (f"net moved by the router ({len(moved)})", MOVED, "line"),
        (f"used spare ({len(spares)})", SPARE, "box"),
        ("enlarged area", PANEL_EDGE, "frame"),
    ]
    panel_scale = min(inner / (window[2] - window[0]), PANEL_HEIGHT / (window[3] - window[1]))
    layers = sorted({layer for name in rerouted if name in shapes for layer, *_ in shapes[name][0] + shapes[name][2]},
                    key=lambda layer: (len(layer), layer))
    panel_entries = [(layer, LAYERS.get(layer, OTHER_LAYER), "line") for layer in layers]
    panel_entries += [("via", VIA_COLOUR, "fill"), ("moved net", MOVED_PALE, "line"), ("used spare", SPARE, "box")]

    full_legend_top = MARGIN + full.height + 10
    full_legend_height = legend_columns(inner, full_entries)[2]
    panel_title_top = full_legend_top + full_legend_height + 18
    panel_top = panel_title_top + 20
    panel_width = int(round((window[2] - window[0]) * panel_scale))
    panel = View(MARGIN + (inner - panel_width) // 2, panel_top, panel_scale, window)
    panel_legend_top = panel_top + panel.height + 10
    panel_legend_height = legend_columns(inner, panel_entries)[2]
    canvas = Canvas(arguments.width, panel_legend_top + panel_legend_height + 10)

    # Whole die
    canvas.fill(full.left, full.top, full.left + full.width, full.top + full.height, DIE_FILL)
    pale_cells(canvas, full, cells)
    macros_in(canvas, full, macros)
    canvas.outline(full.left - 1, full.top - 1, full.left + full.width + 1, full.top + full.height + 1, DIE_OUTLINE)
    for group, colour in ((moved, MOVED), (rewired, REWIRED)):
        for name in sorted(group & set(shapes)):
            for _, start, end in shapes[name][0]:
                wire(canvas, full, start, end, colour, 2)
    for box in spares.values():
        x0, y0, x1, y1 = full.rectangle(box)
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        half = max(3.0, (x1 - x0) / 2 + 1)
        canvas.outline(middle_x - half, middle_y - 3, middle_x + half + 1, middle_y + 4, SPARE)
    frame = full.rectangle(window)
    canvas.outline(frame[0] - 1, frame[1] - 1, frame[2] + 1, frame[3] + 1, PANEL_EDGE)
    legend(canvas, MARGIN, full_legend_top, inner, full_entries)

    # Enlarged panel
    title = (f"enlarged: x {window[0]:.1f} to {window[2]:.1f} um, y {window[1]:.1f} to {window[3]:.1f} um, "
             f"{len(rerouted)} nets rerouted")
    canvas.text(title, MARGIN, panel_title_top, anchor=(0.0, 0.0))
    canvas.fill(panel.left, panel.top, panel.left + panel.width, panel.top + panel.height, DIE_FILL)
    pale_cells(canvas, panel, cells)

    def panel_shapes(view):
        macros_in(canvas, view, macros)
        thick = max(1.0, min(3.0, 0.1 * view.scale))
        for name in sorted(moved & set(shapes)):
            for _, start, end in shapes[name][0]:
                wire(canvas, view, start, end, MOVED_PALE, 1)
        order = {layer: index for index, layer in enumerate(layers)}
        segments = [item for name in sorted(rewired & set(shapes)) for item in shapes[name][0]]
        patches = [item for name in sorted(rewired & set(shapes)) for item in shapes[name][2]]
        for layer, start, end in sorted(segments, key=lambda item: order[item[0]]):
            wire(canvas, view, start, end, LAYERS.get(layer, OTHER_LAYER), thick)
        for layer, box in patches:
            x0, y0, x1, y1 = view.rectangle(box)
            canvas.fill(x0, y0, max(x1, x0 + 1), max(y1, y0 + 1), LAYERS.get(layer, OTHER_LAYER))
        for name in sorted(rewired & set(shapes)):
            for _, (x, y) in shapes[name][1]:
                canvas.fill(view.x(x) - 1, view.y(y) - 1, view.x(x) + 1, view.y(y) + 1, VIA_COLOUR)
        for box in spares.values():
            x0, y0, x1, y1 = view.rectangle(box)
            canvas.outline(x0 - 1, y0 - 1, x1 + 1, y1 + 1, SPARE)
            canvas.outline(x0, y0, x1, y1, SPARE)

    clip_to(canvas, panel, panel_shapes)
    canvas.outline(panel.left - 1, panel.top - 1, panel.left + panel.width + 1, panel.top + panel.height + 1,
                   PANEL_EDGE)
    place_labels(canvas, panel, [(name, panel.rectangle(box)) for name, box in spares.items()], functions)
    legend(canvas, MARGIN, panel_legend_top, inner, panel_entries)

    write_png(arguments.png_file, canvas.pixels)
    print(f"eco2_picture: {len(spares)} used spares, window {window[2] - window[0]:.1f} x "
          f"{window[3] - window[1]:.1f} um, {arguments.png_file}")


if __name__ == "__main__":
    main()
