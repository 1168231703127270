#!/usr/bin/env python3
# =============================================================================
# unit_picture.py : placed cells by unit, macros and pins
# =============================================================================

import argparse
import glob
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

import numpy

import klayout.db as kdb
import klayout.lay as klay

# -----------------------------------------------------------------------------
# Units, pins and colours
# -----------------------------------------------------------------------------

# The first pattern that matches an instance name wins, so the replay core's
# own units come before the core itself. The last one takes the rest of the
# top level, which is core control with the clock muxes, gates and reset
# synchronizers.
UNITS = [
    (r"u_replay_core\.u_log_reader\.",      "log reader",              "log",     "#3b6fb6"),
    (r"u_replay_core\.u_checkpoint_seek\.", "checkpoint seek",         "index",   "#19a9bd"),
    (r"u_replay_core\.u_delta_expander\.",  "delta expander",          "delta",   "#f08a24"),
    (r"u_replay_core\.u_vector_staging\.",  "vector staging",          "vector",  "#3c9a3c"),
    (r"u_replay_core\.u_host_staging\.",    "host staging",            "host",    "#9263c0"),
    (r"u_replay_core\.",                    "release control",         "release", "#8c5a44"),
    (r"u_injection_port\.",                 "injection port",          "inj",     "#d23b3b"),
    (r"u_return_port\.",                    "return port",             "ret",     "#e67fc4"),
    (r"u_divergence_check\.",               "divergence check",        "check",   "#a6a81c"),
    (r"u_apb_registers\.",                  "APB registers",           "apb",     "#23307e"),
    (r"u_",                                 "core control, clocks",    "control", "#f2c42c"),
]
UNASSIGNED_NAME   = "clock, scan buffers"
UNASSIGNED_COLOUR = "#9c9c9c"

PIN_GROUPS = [
    (r"clk_|rst_|pclk$|scan_clk$", "clock, reset",      "#000000"),
    (r"axi_",                      "AXI (axi_*)",       "#23307e"),
    (r"apb_|irq$",                 "APB (apb_*)",       "#7a2f9a"),
    (r"inj_",                      "injection (inj_*)", "#c62828"),
    (r"ret_",                      "return (ret_*)",    "#e0457b"),
    (r"scan_|test_mode$",          "scan (scan_*)",     "#2e7d32"),
]
OTHER_PIN_COLOUR = "#707070"

PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
GLOBAL_PINS    = {"CLK", "SE", "clk"}
BUFFER_CELLS   = re.compile(r"^(BUF|INV|CKINV|HB)")

BACKGROUND   = "#ffffff"
DIE_FILL     = "#ececec"
DIE_OUTLINE  = "#505050"
MACRO_EDGE   = "#202020"
TEXT_COLOUR  = "#000000"

MARGIN       = 34
PIN_LENGTH   = 7
CLOCK_LENGTH = 12
FONT_SIZE    = 1


def rgb(colour):
    return numpy.array([int(colour[index:index + 2], 16) for index in (1, 3, 5)], dtype=numpy.float32)


# -----------------------------------------------------------------------------
# LEF and DEF
# -----------------------------------------------------------------------------

def read_lef(lef_dir):
    masters = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"units": 1000, "components": [], "pins": [], "nets": []}
    section = None
    record = ""
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]

            if section == "NETS":
                if head == "-":
                    net = []
                    design["nets"].append(net)
                elif head == "END" and words[1:2] == ["NETS"]:
                    section = None
                    continue
                elif net is None or head in ("NEW", "+"):
                    continue
                # Connections end where the net's first option starts.
                text = line.split("+", 1)
                for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[0]):
                    if component != "PIN":
                        net.append((plain(component), pin))
                if len(text) > 1:
                    net = None
                continue

            if head == "UNITS":
                design["units"] = int(words[3])
            elif head == "DIEAREA":
                design["die"] = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif head in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = head
            elif head == "END" and words[1:2] == [section]:
                section = None
            elif section:
                record += " " + line.strip()
                if not record.rstrip().endswith(";"):
                    continue
                fields = record.split()
                placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", record)
                if section == "COMPONENTS" and placed:
                    design["components"].append((plain(fields[1]), fields[2], int(placed.group(2)),
                                                 int(placed.group(3)), placed.group(4)))
                elif section == "PINS" and placed and "SPECIAL" not in fields:
                    design["pins"].append((plain(fields[1]), int(placed.group(2)), int(placed.group(3))))
                record = ""
    return design


# -----------------------------------------------------------------------------
# Units of the cells
# -----------------------------------------------------------------------------

def unit_of(name):
    for index, (pattern, _, _, _) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


# Clock and scan enable nets are found from their sinks, and the buffers that
# drive them are followed back to the root. Those buffers stay unassigned.
def global_nets(nets, masters, kinds):
    found = {index for index, net in enumerate(nets) if any(pin in GLOBAL_PINS for _, pin in net)}
    drivers = {}
    for index, net in enumerate(nets):
        for component, pin in net:
            if pin in masters[kinds[component]]["outputs"]:
                drivers[index] = component
    inputs = defaultdict(list)
    for index, net in enumerate(nets):
        for component, pin in net:
            if pin not in masters[kinds[component]]["outputs"]:
                inputs[component].append(index)

    buffers = set()
    pending = list(found)
    while pending:
        driver = drivers.get(pending.pop())
        if driver and driver not in buffers and BUFFER_CELLS.match(kinds[driver]) and unit_of(driver) is None:
            buffers.add(driver)
            for index in inputs[driver]:
                if index not in found:
                    found.add(index)
                    pending.append(index)
    return found, buffers


# Synthesis keeps hierarchical names on registers and macros only, so every
# other cell takes the unit that wins a vote of its labelled neighbours, round
# by round. Votes are not passed over clock and scan enable nets.
def assign_units(kinds, nets, masters):
    nets = [[(component, pin) for component, pin in net if component in kinds] for net in nets]
    skipped, buffers = global_nets(nets, masters, kinds)
    units = {name: unit_of(name) for name in kinds}
    local_nets = []
    for index, net in enumerate(nets):
        members = [component for component, _ in net if component not in buffers]
        if index not in skipped and len(members) > 1:
            local_nets.append(members)

    while True:
        votes = defaultdict(lambda: defaultdict(float))
        for members in local_nets:
            labelled = [units[member] for member in members if units[member] is not None]
            if not labelled or len(labelled) == len(members):
                continue
            weight = 1.0 / (len(members) - 1)
            for member in members:
                if units[member] is None:
                    for unit in labelled:
                        votes[member][unit] += weight
        if not votes:
            return units
        for member, tally in votes.items():
            units[member] = min(tally, key=lambda unit: (-tally[unit], unit))


# -----------------------------------------------------------------------------
# Text
# -----------------------------------------------------------------------------

# Text is drawn by the layout viewer's own bitmap font. The viewer also marks
# the text origin with a dot, which is taken out by rendering an empty string.
text_cache = {}


def render_text(string, size):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TEXT")
    width, height = 16 * len(string) + 24, 48
    top.shapes(layout.layer(1, 0)).insert(kdb.Text(string, kdb.Trans(kdb.Vector(4000, 16000))))
    top.shapes(layout.layer(2, 0)).insert(kdb.Box(0, 0, width * 1000, height * 1000))

    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("default-font-size", str(size))
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    layer = klay.LayerPropertiesNode()
    layer.source = "1/0@1"
    layer.frame_color = 0
    layer.fill_color = 0
    view.insert_layer(view.end_layers(), layer)
    view.max_hier()

    pixels = view.get_pixels_with_options(width, height, 0, 1, 0, kdb.DBox(0, 0, width, height))
    return numpy.array([[pixels.pixel(x, y) & 0xff for x in range(width)] for y in range(height)]) < 128


def text_mask(string, size=FONT_SIZE):
    key = (string, size)
    if key not in text_cache:
        if ("", size) not in text_cache:
            origin = render_text("", size)
            reference = render_text("Hgjy|", size)
            reference[:, :origin.shape[1]] &= ~origin
            rows = numpy.nonzero(reference.any(axis=1))[0]
            text_cache[("", size)] = (origin, rows[0], rows[-1] + 1)
        origin, top, bottom = text_cache[("", size)]
        mask = render_text(string, size)
        mask[:, :origin.shape[1]] &= ~origin
        mask = mask[top:bottom]
        columns = numpy.nonzero(mask.any(axis=0))[0]
        text_cache[key] = mask[:, columns[0]:columns[-1] + 1] if len(columns) else mask[:, :1]
    return text_cache[key]


# -----------------------------------------------------------------------------
# Canvas
# -----------------------------------------------------------------------------

class Canvas:
    def __init__(self, width, height):
        self.pixels = numpy.empty((height, width, 3), dtype=numpy.float32)
        self.pixels[:] = rgb(BACKGROUND)

    def fill(self, left, top, right, bottom, colour):
        height, width, _ = self.pixels.shape
        left, right = max(0, int(round(left))), min(width, int(round(right)))
        top, bottom = max(0, int(round(top))), min(height, int(round(bottom)))
        if right > left and bottom > top:
            self.pixels[top:bottom, left:right] = rgb(colour)

    def outline(self, left, top, right, bottom, colour):
        left, top = int(round(left)), int(round(top))
        right, bottom = int(round(right)), int(round(bottom))
        self.fill(left, top, right, top + 1, colour)
        self.fill(left, bottom - 1, right, bottom, colour)
        self.fill(left, top, left + 1, bottom, colour)
        self.fill(right - 1, top, right, bottom, colour)

    # Anchor is a pair of fractions of the text box, (0, 0) for its top left.
    def text(self, string, x, y, colour=TEXT_COLOUR, anchor=(0.0, 0.0), rotate=False, size=FONT_SIZE):
        mask = text_mask(string, size)
        if rotate:
            mask = numpy.rot90(mask)
        rows, columns = mask.shape
        left = int(round(x - anchor[0] * columns))
        top = int(round(y - anchor[1] * rows))
        height, width, _ = self.pixels.shape
        clip = mask[max(0, -top):height - top, max(0, -left):width - left]
        region = self.pixels[max(0, top):max(0, top) + clip.shape[0], max(0, left):max(0, left) + clip.shape[1]]
        region[clip] = rgb(colour)
        return columns, rows


def write_png(path, pixels):
    image = numpy.clip(numpy.rint(pixels), 0, 255).astype(numpy.uint8)
    height, width, _ = image.shape
    packed = (image[:, :, 0].astype(numpy.uint32) << 16) | (image[:, :, 1].astype(numpy.uint32) << 8) | image[:, :, 2]
    colours, indices = numpy.unique(packed, return_inverse=True)

    # An indexed image is about a third of the size where few colours occur.
    if len(colours) <= 256:
        rows = indices.reshape(height, width).astype(numpy.uint8)
        palette = numpy.stack([(colours >> 16) & 0xff, (colours >> 8) & 0xff, colours & 0xff], axis=1)
        header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
        extra = [(b"PLTE", palette.astype(numpy.uint8).tobytes())]
    else:
        rows = image.reshape(height, width * 3)
        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        extra = []

    # Each row is filtered against the row above.
    above = numpy.vstack([numpy.zeros((1, rows.shape[1]), dtype=numpy.uint8), rows[:-1]])
    filtered = numpy.hstack([numpy.full((height, 1), 2, dtype=numpy.uint8), rows - above])
    data = zlib.compress(filtered.tobytes(), 9)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header))
        for kind, body in extra:
            png.write(chunk(kind, body))
        png.write(chunk(b"IDAT", data) + chunk(b"IEND", b""))


# -----------------------------------------------------------------------------
# Placed cells
# -----------------------------------------------------------------------------

# Each pixel takes the colour of the unit with the most cell area around it,
# and is blended into the core colour by the total cell area there.
def draw_cells(canvas, boxes, classes, die_left, die_top, scale, die_size):
    columns, rows = int(round(die_size[0] * scale)), int(round(die_size[1] * scale))
    count = len(UNITS) + 1
    coverage = numpy.zeros((count, rows + 1, columns + 1), dtype=numpy.float32)

    x0, y0 = boxes[:, 0] * scale, (die_size[1] - boxes[:, 3]) * scale
    x1, y1 = boxes[:, 2] * scale, (die_size[1] - boxes[:, 1]) * scale
    span_x = int(numpy.ceil((x1 - x0).max())) + 1
    span_y = int(numpy.ceil((y1 - y0).max())) + 1
    for step_x in range(span_x):
        pixel_x = numpy.floor(x0) + step_x
        overlap_x = numpy.clip(numpy.minimum(x1, pixel_x + 1) - numpy.maximum(x0, pixel_x), 0, None)
        for step_y in range(span_y):
            pixel_y = numpy.floor(y0) + step_y
            overlap_y = numpy.clip(numpy.minimum(y1, pixel_y + 1) - numpy.maximum(y0, pixel_y), 0, None)
            area = overlap_x * overlap_y
            hit = area > 0
            numpy.add.at(coverage, (classes[hit], numpy.clip(pixel_y[hit], 0, rows).astype(int),
                                    numpy.clip(pixel_x[hit], 0, columns).astype(int)), area[hit])
    coverage = coverage[:, :rows, :columns]

    # A 3 by 3 mean joins the rows, which are thinner than a pixel.
    padded = numpy.pad(coverage, ((0, 0), (1, 1), (1, 1)), mode="edge")
    smooth = sum(padded[:, dy:dy + rows, dx:dx + columns] for dy in range(3) for dx in range(3)) / 9.0

    palette = numpy.array([rgb(colour) for *_, colour in UNITS] + [rgb(UNASSIGNED_COLOUR)])
    winner = smooth.argmax(axis=0)
    strength = numpy.clip(smooth.sum(axis=0) * 1.6, 0.0, 1.0)
    strength = numpy.round(strength * 4) / 4
    region = canvas.pixels[die_top:die_top + rows, die_left:die_left + columns]
    region[:] = region * (1 - strength[:, :, None]) + palette[winner] * strength[:, :, None]


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Picture of the placed units, macros and pins of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef_dir)
    design = read_def(arguments.def_file)
    dbu = float(design["units"])
    die = [value / dbu for value in design["die"]]
    die_size = (die[2] - die[0], die[3] - die[1])

    # Cells and macros
    kinds, cells, macros = {}, {}, []
    for name, master, x, y, orient in design["components"]:
        if PHYSICAL_CELLS.match(master):
            continue
        if master not in masters:
            sys.exit(f"unit_picture: no LEF for {master}")
        kinds[name] = master
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / dbu - die[0], y / dbu - die[1], x / dbu - die[0] + width, y / dbu - die[1] + height)
        if masters[master]["class"] == "BLOCK":
            macros.append((name, box))
        else:
            cells[name] = box
    units = assign_units(kinds, design["nets"], masters)

    # Canvas
    scale = (arguments.width - 2 * MARGIN) / die_size[0]
    die_left, die_top = MARGIN, MARGIN
    die_right = die_left + int(round(die_size[0] * scale))
    die_bottom = die_top + int(round(die_size[1] * scale))

    entries = [(name, colour, False) for _, name, _, colour in UNITS]
    entries += [(UNASSIGNED_NAME, UNASSIGNED_COLOUR, False), ("memory macro", None, True)]
    entries += [(f"die {die_size[0]:.1f} x {die_size[1]:.1f} um", None, False)]
    column_width = 16 + 12 + max(text_mask(name).shape[1] for name, _, _ in entries)
    columns = max(1, (arguments.width - 2 * MARGIN) // column_width)
    column_width = (arguments.width - 2 * MARGIN) // columns
    legend_top = die_bottom + MARGIN + 8
    canvas = Canvas(arguments.width, legend_top + 17 * ((len(entries) + columns - 1) // columns))
    canvas.fill(die_left, die_top, die_right, die_bottom, DIE_FILL)

    # Cells
    names = sorted(cells)
    boxes = numpy.array([cells[name] for name in names])
    classes = numpy.array([len(UNITS) if units[name] is None else units[name] for name in names])
    draw_cells(canvas, boxes, classes, die_left, die_top, scale, die_size)
    canvas.outline(die_left - 1, die_top - 1, die_right + 1, die_bottom + 1, DIE_OUTLINE)

    # Macros
    for name, (left, bottom, right, top) in macros:
        unit = unit_of(name)
        colour = UNITS[unit][3] if unit is not None else UNASSIGNED_COLOUR
        tint = "#" + "".join(f"{int(value):02x}" for value in 0.3 * rgb(colour) + 0.7 * rgb("#ffffff"))
        x0, x1 = die_left + left * scale, die_left + right * scale
        y0, y1 = die_top + (die_size[1] - top) * scale, die_top + (die_size[1] - bottom) * scale
        canvas.fill(x0, y0, x1, y1, tint)
        canvas.outline(x0, y0, x1, y1, MACRO_EDGE)
        index = re.findall(r"\[(\d+)\]", name)
        label = UNITS[unit][2] if unit is not None else name.split(".")[-1]
        label = f"{label} {index[-1]}" if index else label
        canvas.text(label, (x0 + x1) / 2, (y0 + y1) / 2, anchor=(0.5, 0.5), rotate=(x1 - x0) < (y1 - y0))

    # Pins
    edge_groups = defaultdict(lambda: defaultdict(int))
    edge_places = defaultdict(list)
    clock_pins = []
    for name, x, y in design["pins"]:
        group = next((index for index, (pattern, _, _) in enumerate(PIN_GROUPS) if re.match(pattern, name)), None)
        colour = PIN_GROUPS[group][2] if group is not None else OTHER_PIN_COLOUR
        x, y = x / dbu - die[0], y / dbu - die[1]
        distances = {"west": x, "east": die_size[0] - x, "south": y, "north": die_size[1] - y}
        edge = min(distances, key=distances.get)
        if group is not None:
            edge_groups[edge][group] += 1
            edge_places[edge].append(x if edge in ("north", "south") else y)
        # Clock and reset pins are drawn longer, wider and last, so that they
        # still show inside the dense AXI and APB groups.
        clock = group == 0
        length = CLOCK_LENGTH if clock else PIN_LENGTH
        thick = 2 if clock else 1
        across = die_left + x * scale
        down = die_top + (die_size[1] - y) * scale
        if edge == "north":
            tick = (across - thick / 2, die_top - 1 - length, across + thick / 2, die_top - 1)
        elif edge == "south":
            tick = (across - thick / 2, die_bottom + 1, across + thick / 2, die_bottom + 1 + length)
        elif edge == "west":
            tick = (die_left - 1 - length, down - thick / 2, die_left - 1, down + thick / 2)
        else:
            tick = (die_right + 1, down - thick / 2, die_right + 1 + length, down + thick / 2)
        if clock:
            clock_pins.append((tick, colour))
        else:
            canvas.fill(*tick, colour)
    for tick, colour in clock_pins:
        canvas.fill(*tick, colour)

    # Edge labels name the pin groups of each edge, biggest group first, and
    # sit around the middle of that edge's pins.
    gap = 2 + max(PIN_LENGTH, CLOCK_LENGTH)
    for edge, counts in edge_groups.items():
        groups = sorted(counts, key=lambda group: (-counts[group], group))
        labels = [(PIN_GROUPS[group][1], PIN_GROUPS[group][2]) for group in groups]
        widths = [text_mask(label).shape[1] for label, _ in labels]
        spacing = 24
        total = sum(widths) + spacing * (len(labels) - 1)
        middle = numpy.mean(edge_places[edge])
        if edge in ("north", "south"):
            x = min(max(die_left + middle * scale - total / 2, die_left), die_right - total)
            y = die_top - gap - 1 if edge == "north" else die_bottom + gap + 1
            for (label, colour), width in zip(labels, widths):
                canvas.text(label, x, y, colour, anchor=(0.0, 1.0 if edge == "north" else 0.0))
                x += width + spacing
        else:
            y = min(max(die_top + (die_size[1] - middle) * scale + total / 2, die_top + total), die_bottom)
            x = die_left - gap - 1 if edge == "west" else die_right + gap + 1
            for (label, colour), width in zip(labels, widths):
                canvas.text(label, x, y, colour, anchor=(1.0 if edge == "west" else 0.0, 1.0), rotate=True)
                y -= width + spacing

    # Legend
    for index, (name, colour, macro) in enumerate(entries):
        row, column = divmod(index, columns)
        x = MARGIN + column * column_width
        y = legend_top + row * 17
        if macro:
            canvas.fill(x, y, x + 11, y + 11, "#ffffff")
            canvas.outline(x, y, x + 11, y + 11, MACRO_EDGE)
        elif colour:
            canvas.fill(x, y, x + 11, y + 11, colour)
        canvas.text(name, x + 16, y + 5.5, anchor=(0.0, 0.5))

    write_png(arguments.png_file, canvas.pixels)
    assigned = sum(units[name] is not None for name in cells)
    print(f"unit_picture: {len(cells)} cells, {assigned} in units, {len(macros)} macros, "
          f"{len(design['pins'])} pins, {os.path.getsize(arguments.png_file)} bytes")


if __name__ == "__main__":
    main()
