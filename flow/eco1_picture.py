#!/usr/bin/env python3
# =============================================================================
# eco1_picture.py : where the ECO's cells went
# =============================================================================

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import (MARGIN, PHYSICAL_CELLS, UNITS, Canvas, draw_cells, read_def, read_lef,
                          text_mask, write_png)

# -----------------------------------------------------------------------------
# Kinds of change
# -----------------------------------------------------------------------------

DIE_FILL    = "#f4f4f4"
DIE_OUTLINE = "#505050"
MACRO_FILL  = "#dcdcdc"
MACRO_EDGE  = "#202020"

KINDS = [
    ("new flop",                       "#d62728"),
    ("gate of a copied cone",          "#ff9f1c"),
    ("repair buffer, scan inverter",   "#1f5fbf"),
    ("removed gate (its old place)",   "#000000"),
]


def box_of(masters, master, x, y, orient, dbu, die):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu - die[0], y / dbu - die[1], x / dbu - die[0] + width, y / dbu - die[1] + height)


def main():
    parser = argparse.ArgumentParser(description="Picture of the cells that an ECO added and removed.")
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("png_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef_dir)
    start = read_def(arguments.start_def)
    eco = read_def(arguments.eco_def)
    dbu = float(eco["units"])
    die = [value / dbu for value in eco["die"]]
    die_size = (die[2] - die[0], die[3] - die[1])

    start_cells = {name: (master, x, y, orient) for name, master, x, y, orient in start["components"]
                   if not PHYSICAL_CELLS.match(master)}
    eco_cells = {name: (master, x, y, orient) for name, master, x, y, orient in eco["components"]
                 if not PHYSICAL_CELLS.match(master)}
    for master, *_ in list(start_cells.values()) + list(eco_cells.values()):
        if master not in masters:
            sys.exit(f"eco1_picture: no LEF for {master}")

    # Cells by kind of change
    marks = {index: [] for index in range(len(KINDS))}
    standard, macros = {}, []
    for name, (master, x, y, orient) in eco_cells.items():
        box = box_of(masters, master, x, y, orient, dbu, die)
        if masters[master]["class"] == "BLOCK":
            macros.append(box)
            continue
        standard[name] = box
        if name in start_cells:
            continue
        if master.startswith("SDF"):
            marks[0].append(box)
        elif name.startswith("eco1_cell_"):
            marks[1].append(box)
        else:
            marks[2].append(box)
    for name, (master, x, y, orient) in start_cells.items():
        if name not in eco_cells:
            marks[3].append(box_of(masters, master, x, y, orient, dbu, die))

    # Canvas
    scale = (arguments.width - 2 * MARGIN) / die_size[0]
    die_left, die_top = MARGIN, MARGIN
    die_right = die_left + int(round(die_size[0] * scale))
    die_bottom = die_top + int(round(die_size[1] * scale))
    entries = [(f"{text} ({len(marks[index])})", colour) for index, (text, colour) in enumerate(KINDS)]
    entries.append(("cells of release 1.0", "#9c9c9c"))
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

    # Changes, each at least 3 pixels wide
    for index in (3, 2, 1, 0):
        colour = KINDS[index][1]
        for left, bottom, right, top in marks[index]:
            x = die_left + (left + right) / 2 * scale
            y = die_top + (die_size[1] - (bottom + top) / 2) * scale
            half = max(1.5, (right - left) * scale / 2)
            canvas.fill(x - half, y - 1.5, x + half, y + 1.5, colour)

    # Legend
    for row, (text, colour) in enumerate(entries):
        y = legend_top + 17 * row
        canvas.fill(die_left, y + 2, die_left + 12, y + 12, colour)
        canvas.text(text, die_left + 18, y + 7, anchor=(0.0, 0.5))
    write_png(arguments.png_file, canvas.pixels)
    print(f"eco1_picture: {', '.join(text for text, _ in entries[:-1])}")


if __name__ == "__main__":
    main()
