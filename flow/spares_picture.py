#!/usr/bin/env python3
# =============================================================================
# spares_picture.py : spare clusters over the final layout
# =============================================================================

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import MARGIN, PHYSICAL_CELLS, UNITS, Canvas, draw_cells, read_def, read_lef, write_png

# -----------------------------------------------------------------------------
# Kinds of spare
# -----------------------------------------------------------------------------

DIE_FILL     = "#f4f4f4"
DIE_OUTLINE  = "#505050"
MACRO_FILL   = "#dcdcdc"
MACRO_EDGE   = "#202020"
CLUSTER_EDGE = "#1f5fbf"

SPARE = re.compile(r"^(spare_c\d\dr\d\d[a-z]?)_(\w+?)(?:_\d+)?$")

KINDS = [
    ("spare flop",             "#d62728", ("flop",)),
    ("spare gate",             "#ff9f1c", ("nand2", "nor2", "inv", "aoi21", "oai21", "xor2", "buf")),
    ("tie cell",               "#2ca02c", ("tiehi", "tielo")),
]


def box_of(masters, master, x, y, orient, dbu, die):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu - die[0], y / dbu - die[1], x / dbu - die[0] + width, y / dbu - die[1] + height)


def main():
    parser = argparse.ArgumentParser(description="Picture of the spare clusters of a layout.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--cells-label", default="cells of release 1.1")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef_dir)
    design = read_def(arguments.def_file)
    dbu = float(design["units"])
    die = [value / dbu for value in design["die"]]
    die_size = (die[2] - die[0], die[3] - die[1])

    marks = {index: [] for index in range(len(KINDS))}
    clusters = {}
    standard, macros = {}, []
    for name, master, x, y, orient in design["components"]:
        if PHYSICAL_CELLS.match(master):
            continue
        if master not in masters:
            sys.exit(f"spares_picture: no LEF for {master}")
        box = box_of(masters, master, x, y, orient, dbu, die)
        if masters[master]["class"] == "BLOCK":
            macros.append(box)
            continue
        match = SPARE.match(name)
        if not match:
            standard[name] = box
            continue
        cluster, kind = match.groups()
        for index, (_, _, kinds) in enumerate(KINDS):
            if kind in kinds:
                marks[index].append(box)
                break
        else:
            sys.exit(f"spares_picture: {name} is of no known kind")
        clusters.setdefault(cluster, []).append(box)
    if not clusters:
        sys.exit(f"spares_picture: no spare cluster in {arguments.def_file}")

    # Canvas
    scale = (arguments.width - 2 * MARGIN) / die_size[0]
    die_left, die_top = MARGIN, MARGIN
    die_right = die_left + int(round(die_size[0] * scale))
    die_bottom = die_top + int(round(die_size[1] * scale))
    entries = [(f"{text} ({len(marks[index])})", colour) for index, (text, colour, _) in enumerate(KINDS)]
    entries.append((f"cluster outline ({len(clusters)})", CLUSTER_EDGE))
    entries.append((arguments.cells_label, "#9c9c9c"))
    legend_top = die_bottom + MARGIN
    canvas = Canvas(arguments.width, legend_top + 17 * len(entries) + 8)
    canvas.fill(die_left, die_top, die_right, die_bottom, DIE_FILL)

    # Release cells, lightly
    names = sorted(standard)
    boxes = numpy.array([standard[name] for name in names])
    draw_cells(canvas, boxes, numpy.full(len(names), len(UNITS)), die_left, die_top, scale, die_size)
    canvas.pixels[die_top:die_bottom, die_left:die_right] = \
        0.45 * canvas.pixels[die_top:die_bottom, die_left:die_right] + 0.55 * 255.0

    for left, bottom, right, top in macros:
        x0, x1 = die_left + left * scale, die_left + right * scale
        y0, y1 = die_top + (die_size[1] - top) * scale, die_top + (die_size[1] - bottom) * scale
        canvas.fill(x0, y0, x1, y1, MACRO_FILL)
        canvas.outline(x0, y0, x1, y1, MACRO_EDGE)
    canvas.outline(die_left - 1, die_top - 1, die_right + 1, die_bottom + 1, DIE_OUTLINE)

    # Spares, each at least 3 pixels wide, inside their cluster's outline
    for index in (1, 2, 0):
        colour = KINDS[index][1]
        for left, bottom, right, top in marks[index]:
            x = die_left + (left + right) / 2 * scale
            y = die_top + (die_size[1] - (bottom + top) / 2) * scale
            half = max(1.5, (right - left) * scale / 2)
            canvas.fill(x - half, y - 1.5, x + half, y + 1.5, colour)
    for boxes in clusters.values():
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        canvas.outline(die_left + left * scale - 3, die_top + (die_size[1] - top) * scale - 3,
                       die_left + right * scale + 3, die_top + (die_size[1] - bottom) * scale + 3, CLUSTER_EDGE)

    # Legend
    for row, (text, colour) in enumerate(entries):
        y = legend_top + 17 * row
        canvas.fill(die_left, y + 2, die_left + 12, y + 12, colour)
        canvas.text(text, die_left + 18, y + 7, anchor=(0.0, 0.5))
    write_png(arguments.png_file, canvas.pixels)
    print(f"spares_picture: {', '.join(text for text, _ in entries[:-1])}")


if __name__ == "__main__":
    main()
