#!/usr/bin/env python3
# =============================================================================
# spare_finder.py : spare cells near a point, and cluster reach
# =============================================================================

import argparse
import glob
import json
import math
import os
import re
import sys

# -----------------------------------------------------------------------------
# Spare scheme
# -----------------------------------------------------------------------------

# Grid points lie half a pitch in from the core's corner at (2.16, 2.16) um.
# A cluster may sit up to GRID_TOLERANCE beyond the half pitch of its named
# point, since legalization moves its cells by up to about 5 um.
GRID_ORIGIN_UM   = (12.16, 12.16)
GRID_PITCH_UM    = 20.0
GRID_TOLERANCE   = 5.0
ERRORS_SHOWN     = 50

# kind: master, count, tied inputs, output
SPARE_KINDS = {
    "nand2": ("NAND2x1_ASAP7_75t_L", 2, ("A", "B"),         "Y"),
    "nor2":  ("NOR2x1_ASAP7_75t_L",  2, ("A", "B"),         "Y"),
    "inv":   ("INVx1_ASAP7_75t_L",   2, ("A",),             "Y"),
    "aoi21": ("AOI21x1_ASAP7_75t_L", 1, ("A1", "A2", "B"),  "Y"),
    "oai21": ("OAI21x1_ASAP7_75t_L", 1, ("A1", "A2", "B"),  "Y"),
    "xor2":  ("XOR2x1_ASAP7_75t_L",  1, ("A", "B"),         "Y"),
    "buf":   ("BUFx2_ASAP7_75t_L",   1, ("A",),             "Y"),
    "flop":  ("SDFHx1_ASAP7_75t_L",  2, ("D", "SI", "SE"),  "QN"),
}
TIE_KINDS = {
    "tiehi": ("TIEHIx1_ASAP7_75t_L", "H", "hi"),
    "tielo": ("TIELOx1_ASAP7_75t_L", "L", "lo"),
}

SPARE_NAME    = re.compile(r"^(spare_c(\d\d)r(\d\d)[a-z]?)_([a-z0-9]+?)(?:_(\d+))?$")
CLUSTER_NAME  = re.compile(r"^spare_c\d\dr\d\d[a-z]?$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
COMPONENT     = re.compile(r"^- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION    = re.compile(r"\( (\S+) (\S+) \)")


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF sizes
# -----------------------------------------------------------------------------

def read_sizes(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise InputError(f"no *.lef files in {lef_dir}")
    sizes = {}
    for path in paths:
        macro = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_directions(lef_dir):
    directions = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = None
        pin = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin = None
                    directions[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and words[1] == pin:
                    pin = None
                elif words[0] == "END" and words[1] == macro:
                    macro = None
    return directions


# -----------------------------------------------------------------------------
# DEF components and nets
# -----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.nets = {}
        self.pin_net = {}


def read_def(path):
    layout = Layout()
    section = None
    declared = 0
    statement = ""
    statement_line = 0
    net = None
    connections = None
    open_header = False
    seen_components = False

    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue

            if section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    if statement:
                        raise InputError(f"{path}:{statement_line}: unterminated COMPONENTS statement")
                    if len(layout.components) != declared:
                        raise InputError(f"{path}: COMPONENTS declares {declared} but {len(layout.components)} were read")
                    section = None
                    continue
                if not statement:
                    statement_line = number
                    statement = text
                else:
                    statement += " " + text
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    raise InputError(f"{path}:{statement_line}: cannot parse COMPONENTS statement: {statement[:120]}")
                name, master, x, y, orient = match.groups()
                layout.components[name] = (master, int(x), int(y), orient)
                statement = ""
                continue

            if section == "NETS":
                if text.startswith("- "):
                    header = text[2:]
                    cut = header.find(" + ")
                    open_header = cut < 0 and not header.endswith(";")
                    if cut >= 0:
                        header = header[:cut]
                    net, _, header = header.partition(" ")
                    connections = CONNECTION.findall(header)
                    layout.nets[net] = connections
                elif open_header and text.startswith("("):
                    cut = text.find(" + ")
                    if cut >= 0 or text.endswith(";"):
                        open_header = False
                    connections.extend(CONNECTION.findall(text if cut < 0 else text[:cut]))
                elif text.startswith("END NETS"):
                    break
                else:
                    open_header = False
                continue

            if text.startswith("UNITS DISTANCE MICRONS"):
                layout.units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "COMPONENTS"
                seen_components = True
                declared = int(text.split()[1])
            elif text.startswith("NETS "):
                section = "NETS"

    if layout.units is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS line")
    if not seen_components:
        raise InputError(f"{path} has no COMPONENTS section")
    if section == "COMPONENTS":
        raise InputError(f"{path} ends inside the COMPONENTS section")

    for net, members in layout.nets.items():
        for instance, pin in members:
            if instance.startswith("spare_"):
                layout.pin_net[(instance, pin)] = net
    return layout


def centre(layout, sizes, name):
    master, x, y, orient = layout.components[name]
    if master not in sizes:
        raise InputError(f"no LEF MACRO SIZE for master {master} of {name}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / layout.units + width / 2, y / layout.units + height / 2)


# -----------------------------------------------------------------------------
# Spare population
# -----------------------------------------------------------------------------

class Spare:
    def __init__(self, name, kind, master, cluster, x, y):
        self.name = name
        self.kind = kind
        self.master = master
        self.cluster = cluster
        self.x = x
        self.y = y
        self.used = False


def loads(layout, net, driver):
    return [member for member in layout.nets.get(net, ()) if member != driver]


def collect_spares(layout, sizes, def_path):
    spares = []
    clusters = {}
    errors = []

    # names and masters
    for name, (master, _, _, _) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            errors.append(f"{name} does not follow the spare naming scheme")
            continue
        cluster, _, _, kind, index = match.groups()
        if kind in TIE_KINDS:
            expected = TIE_KINDS[kind][0]
            valid_index = index is None
        elif kind in SPARE_KINDS:
            expected = SPARE_KINDS[kind][0]
            valid_index = index is not None and int(index) < SPARE_KINDS[kind][1] and len(index) == len(str(int(index)))
        else:
            errors.append(f"{name} has kind {kind}, which is not in the spare mix")
            continue
        if not valid_index:
            errors.append(f"{name} has an index that does not follow the spare naming scheme")
            continue
        if master != expected:
            errors.append(f"{name} is a {master}, not a {expected}")
            continue
        x, y = centre(layout, sizes, name)
        spare = Spare(name, kind, master, cluster, x, y)
        clusters.setdefault(cluster, []).append(spare)
        if kind in SPARE_KINDS:
            spares.append(spare)

    if not clusters:
        raise InputError(f"no spare cluster in {def_path} (no component named spare_c<CC>r<RR>_<kind>)")

    # cluster contents and position
    centres = {}
    for cluster, members in sorted(clusters.items()):
        present = {member.name for member in members}
        for kind, (_, count, _, _) in SPARE_KINDS.items():
            for index in range(count):
                if f"{cluster}_{kind}_{index}" not in present:
                    errors.append(f"cluster {cluster} has no {cluster}_{kind}_{index}")
        for kind in TIE_KINDS:
            if f"{cluster}_{kind}" not in present:
                errors.append(f"cluster {cluster} has no {cluster}_{kind}")
        x = sum(member.x for member in members) / len(members)
        y = sum(member.y for member in members) / len(members)
        centres[cluster] = (x, y)
        column = (x - GRID_ORIGIN_UM[0]) / GRID_PITCH_UM
        row = (y - GRID_ORIGIN_UM[1]) / GRID_PITCH_UM
        named_column = int(cluster[7:9])
        named_row = int(cluster[10:12])
        if abs(column - named_column) > 0.5 + GRID_TOLERANCE / GRID_PITCH_UM \
                or abs(row - named_row) > 0.5 + GRID_TOLERANCE / GRID_PITCH_UM:
            errors.append(f"cluster {cluster} has its centre at ({x:.3f}, {y:.3f}) um, "
                          f"nearest to grid point c{round(column):02d}r{round(row):02d}")

    # tie cells
    for cluster, members in clusters.items():
        for member in members:
            if member.kind not in TIE_KINDS:
                continue
            _, pin, suffix = TIE_KINDS[member.kind]
            net = layout.pin_net.get((member.name, pin))
            if net != f"{cluster}_{suffix}":
                errors.append(f"{member.name} pin {pin} drives {net or 'no net'}, not {cluster}_{suffix}")

    # use and ties of every gate
    for spare in spares:
        _, _, tied, output = SPARE_KINDS[spare.kind]
        out_net = layout.pin_net.get((spare.name, output))
        spare.used = bool(out_net and loads(layout, out_net, (spare.name, output)))
        if spare.used:
            continue
        own_ties = (f"{spare.cluster}_hi", f"{spare.cluster}_lo")
        for pin in tied:
            net = layout.pin_net.get((spare.name, pin))
            if net is None:
                errors.append(f"{spare.name} input {pin} is unconnected")
            elif net not in own_ties:
                errors.append(f"{spare.name} input {pin} is on {net}, not on a tie net of {spare.cluster}")
        if spare.kind == "flop" and (spare.name, "CLK") not in layout.pin_net:
            errors.append(f"{spare.name} input CLK is unconnected")

    return spares, centres, errors


# -----------------------------------------------------------------------------
# Nearest cluster
# -----------------------------------------------------------------------------

class ClusterIndex:
    def __init__(self, centres, bin_size):
        self.bin_size = bin_size
        self.bins = {}
        for name, (x, y) in centres.items():
            key = (math.floor(x / bin_size), math.floor(y / bin_size))
            self.bins.setdefault(key, []).append((x, y, name))
        columns = [key[0] for key in self.bins]
        rows = [key[1] for key in self.bins]
        self.extent = (min(columns), max(columns), min(rows), max(rows))

    # Rings are searched outwards until the ring can no longer hold anything
    # nearer, since a cluster r bins away is more than (r - 1) bins away.
    def nearest(self, x, y):
        column = math.floor(x / self.bin_size)
        row = math.floor(y / self.bin_size)
        low_column, high_column, low_row, high_row = self.extent
        limit = max(abs(column - low_column), abs(column - high_column),
                    abs(row - low_row), abs(row - high_row))
        best = (math.inf, None)
        for ring in range(limit + 1):
            if best[0] <= (ring - 1) * self.bin_size:
                break
            for key in ring_keys(column, row, ring):
                for cx, cy, name in self.bins.get(key, ()):
                    distance = abs(x - cx) + abs(y - cy)
                    if distance < best[0] or (distance == best[0] and name < best[1]):
                        best = (distance, name)
        return best


def ring_keys(column, row, ring):
    if ring == 0:
        return [(column, row)]
    keys = []
    for offset in range(-ring, ring + 1):
        keys.append((column + offset, row - ring))
        keys.append((column + offset, row + ring))
    for offset in range(-ring + 1, ring):
        keys.append((column - ring, row + offset))
        keys.append((column + ring, row + offset))
    return keys


def percentile(ordered, fraction):
    rank = max(1, math.ceil(fraction * len(ordered)))
    return ordered[rank - 1]


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def print_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    for line in [headers] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())


def spare_rows(spares, x, y, count):
    ranked = sorted(spares, key=lambda spare: (abs(spare.x - x) + abs(spare.y - y), spare.name))
    return [[spare.name, spare.kind, spare.master, spare.cluster, f"{spare.x:.3f}", f"{spare.y:.3f}",
             f"{abs(spare.x - x) + abs(spare.y - y):.3f}"] for spare in ranked[:count]]


def report_near(spares, x, y, kinds, count, show_used):
    headers = ["name", "kind", "master", "cluster", "x (um)", "y (um)", "distance (um)"]
    chosen = [spare for spare in spares if spare.kind in kinds]
    unused = spare_rows([spare for spare in chosen if not spare.used], x, y, count)
    print(f"Unused spares nearest ({x:.3f}, {y:.3f}) um")
    if unused:
        print_table(headers, unused)
    else:
        print("none")
    if show_used:
        used = spare_rows([spare for spare in chosen if spare.used], x, y, count)
        print()
        print(f"Used spares nearest ({x:.3f}, {y:.3f}) um")
        if used:
            print_table(headers, used)
        else:
            print("none")


def measure_reach(layout, sizes, spares, centres):
    index = ClusterIndex(centres, GRID_PITCH_UM)
    distances = []
    worst = (-1.0, None, None)
    for name, (master, _, _, _) in layout.components.items():
        if name.startswith("spare_") or not STANDARD_CELL.search(master) or master.startswith(PHYSICAL_ONLY):
            continue
        x, y = centre(layout, sizes, name)
        distance, cluster = index.nearest(x, y)
        distances.append(distance)
        if distance > worst[0]:
            worst = (distance, name, cluster)
    if not distances:
        raise InputError("no standard cell to measure the reach from")
    distances.sort()

    by_kind = {}
    for kind, (master, _, _, _) in SPARE_KINDS.items():
        members = [spare for spare in spares if spare.kind == kind]
        used = sum(spare.used for spare in members)
        by_kind[kind] = {"master": master, "total": len(members), "unused": len(members) - used, "used": used}
    return {
        "clusters":    len(centres),
        "cells":       len(distances),
        "worst_um":    round(worst[0], 3),
        "worst_cell":  worst[1],
        "worst_cluster": worst[2],
        "p99_um":      round(percentile(distances, 0.99), 3),
        "mean_um":     round(sum(distances) / len(distances), 3),
        "spares":      by_kind,
    }


def report_reach(figures, def_path, limit):
    print(f"Spare reach of {def_path}")
    rows = [
        ["clusters", str(figures["clusters"]), ""],
        ["standard cells measured", str(figures["cells"]), ""],
        ["worst reach (um)", f"{figures['worst_um']:.3f}",
         f"{figures['worst_cell']} to {figures['worst_cluster']}"],
        ["99th percentile (um)", f"{figures['p99_um']:.3f}", ""],
        ["mean (um)", f"{figures['mean_um']:.3f}", ""],
    ]
    if limit is not None:
        rows.append(["limit (um)", f"{limit:.3f}", "PASS" if figures["worst_um"] <= limit else "FAIL"])
    print_table(["figure", "value", "note"], rows)
    print()
    print("Spares by kind")
    kinds = [[kind, entry["master"], str(entry["total"]), str(entry["unused"]), str(entry["used"])]
             for kind, entry in figures["spares"].items()]
    totals = [sum(entry[key] for entry in figures["spares"].values()) for key in ("total", "unused", "used")]
    kinds.append(["all", "", *map(str, totals)])
    print_table(["kind", "master", "total", "unused", "used"], kinds)


# -----------------------------------------------------------------------------
# Clock of every flop
# -----------------------------------------------------------------------------

FUNCTIONAL_CLOCKS = ("clk_core", "clk_emu", "pclk")
SCAN_CLOCK        = "scan_clk"
FLOP_MASTER       = re.compile(r"^(DFF|SDF|ASYNC_DFF)")

# master pattern, input that carries the clock
CLOCK_CELLS = (
    (re.compile(r"^(BUF|HB|INV|CKINV)"), "A"),
    (re.compile(r"^ICG"),                "CLK"),
)
CLOCK_MUX        = re.compile(r"^AO22x")
CLOCK_MUX_INPUTS = ("A1", "B1")


class ClockTracer:
    def __init__(self, layout, directions):
        self.layout = layout
        self.directions = directions
        self.pin_net = {}
        for net, members in layout.nets.items():
            for member in members:
                self.pin_net[member] = net
        self.traced = {}

    def drivers(self, net):
        found = []
        for instance, pin in self.layout.nets[net]:
            if instance == "PIN" or instance not in self.layout.components:
                continue
            master = self.layout.components[instance][0]
            if self.directions.get(master, {}).get(pin) == "OUTPUT":
                found.append(instance)
        return found

    # Each net resolves to (clock port, None) or (None, problem). A net met
    # again while its own trace is open is a loop through the clock network.
    def trace(self, net):
        if net in self.traced:
            return self.traced[net] or (None, f"clock loop through {net}")
        self.traced[net] = None
        self.traced[net] = self.follow(net)
        return self.traced[net]

    def trace_pin(self, instance, pin):
        net = self.pin_net.get((instance, pin))
        if net is None:
            return None, f"{instance} {pin} is unconnected"
        return self.trace(net)

    def follow(self, net):
        if net not in self.layout.nets:
            return None, f"{net} is not in NETS"
        ports = [pin for instance, pin in self.layout.nets[net] if instance == "PIN"]
        clocks = [port for port in ports if port in FUNCTIONAL_CLOCKS + (SCAN_CLOCK,)]
        if len(clocks) > 1:
            return None, f"{net} joins the clock ports {', '.join(clocks)}"
        if clocks:
            return clocks[0], None

        drivers = self.drivers(net)
        if not drivers:
            if ports:
                return None, f"{net} comes from port {ports[0]}, which is not a clock port"
            return None, f"{net} has no driver"
        if len(drivers) > 1:
            return None, f"{net} has {len(drivers)} drivers"
        instance = drivers[0]
        master = self.layout.components[instance][0]
        for pattern, pin in CLOCK_CELLS:
            if pattern.match(master):
                return self.trace_pin(instance, pin)
        if CLOCK_MUX.match(master):
            return self.trace_mux(instance)
        return None, f"{net} is driven by {instance}, a {master}"

    # Test mode is off in functional mode, so each clock mux passes the one
    # input that does not come from scan_clk.
    def trace_mux(self, instance):
        traces = [self.trace_pin(instance, pin) for pin in CLOCK_MUX_INPUTS]
        functional = [trace for trace in traces if trace[0] != SCAN_CLOCK]
        if not functional:
            return None, f"clock mux {instance} has scan_clk on both {' and '.join(CLOCK_MUX_INPUTS)}"
        if len(functional) > 1:
            return None, f"clock mux {instance} has scan_clk on neither {' nor '.join(CLOCK_MUX_INPUTS)}"
        return functional[0]


def flop_clocks(layout, directions, spares):
    tracer = ClockTracer(layout, directions)
    spare_flops = {spare.name: spare for spare in spares if spare.kind == "flop"}
    flops = {clock: [] for clock in FUNCTIONAL_CLOCKS}
    unused = {clock: [] for clock in FUNCTIONAL_CLOCKS}
    used = {clock: 0 for clock in FUNCTIONAL_CLOCKS}
    errors = []

    for name in sorted(layout.components):
        master = layout.components[name][0]
        if not FLOP_MASTER.match(master) or not STANDARD_CELL.search(master):
            continue
        net = tracer.pin_net.get((name, "CLK"))
        if net is None:
            errors.append(f"{name} CLK is unconnected")
            continue
        clock, problem = tracer.trace(net)
        if problem:
            errors.append(f"{name} CLK on {net} does not trace to a clock port ({problem})")
            continue
        if clock == SCAN_CLOCK:
            errors.append(f"{name} CLK on {net} traces to scan_clk, not to a functional clock")
            continue
        spare = spare_flops.get(name)
        if spare is None:
            flops[clock].append(name)
        elif spare.used:
            used[clock] += 1
        else:
            unused[clock].append(spare)
    return flops, unused, used, errors


# -----------------------------------------------------------------------------
# Flop reach per clock
# -----------------------------------------------------------------------------

def measure_flop_reach(layout, sizes, flops, unused, used):
    figures = {}
    for clock in FUNCTIONAL_CLOCKS:
        entry = {
            "flops":              len(flops[clock]),
            "unused_spare_flops": len(unused[clock]),
            "used_spare_flops":   used[clock],
            "worst_um":           None,
            "p99_um":             None,
            "worst_flop":         None,
            "worst_spare":        None,
        }
        figures[clock] = entry
        if not flops[clock] or not unused[clock]:
            continue

        index = ClusterIndex({spare.name: (spare.x, spare.y) for spare in unused[clock]}, GRID_PITCH_UM)
        distances = []
        worst = (-1.0, None, None)
        for name in flops[clock]:
            x, y = centre(layout, sizes, name)
            distance, spare = index.nearest(x, y)
            distances.append(distance)
            if distance > worst[0]:
                worst = (distance, name, spare)
        distances.sort()
        entry["worst_um"] = round(worst[0], 3)
        entry["p99_um"] = round(percentile(distances, 0.99), 3)
        entry["worst_flop"] = worst[1]
        entry["worst_spare"] = worst[2]
    return figures


def report_flop_reach(figures, def_path):
    print(f"Unused spare flop reach per clock of {def_path}")
    rows = []
    for clock, entry in figures.items():
        rows.append([clock, str(entry["flops"]), str(entry["unused_spare_flops"]),
                     "-" if entry["worst_um"] is None else f"{entry['worst_um']:.3f}",
                     "-" if entry["p99_um"] is None else f"{entry['p99_um']:.3f}",
                     entry["worst_flop"] or "-"])
    print_table(["clock", "flops", "unused spare flops", "worst (um)", "99th percentile (um)", "worst flop"], rows)


def report_errors(errors, subject):
    for error in errors[:ERRORS_SHOWN]:
        print(f"spare_finder: {error}", file=sys.stderr)
    if len(errors) > ERRORS_SHOWN:
        print(f"spare_finder: ... and {len(errors) - ERRORS_SHOWN} more", file=sys.stderr)
    count = f"{len(errors)} error" + ("s" if len(errors) > 1 else "")
    raise InputError(f"{count} in {subject}")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def parse_kinds(text):
    kinds = [kind.strip() for kind in text.split(",") if kind.strip()]
    unknown = [kind for kind in kinds if kind not in SPARE_KINDS]
    if unknown or not kinds:
        raise InputError(f"unknown kind {', '.join(unknown) or repr(text)} "
                         f"(known: {', '.join(SPARE_KINDS)})")
    return set(kinds)


def find_component(layout, name):
    if name in layout.components:
        return name
    plain = name.replace("\\", "")
    for candidate in layout.components:
        if candidate.replace("\\", "") == plain:
            return candidate
    raise InputError(f"unknown cell {name}")


def main():
    parser = argparse.ArgumentParser(prog="spare_finder")
    parser.add_argument("def_file")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--near", nargs=2, type=float, metavar=("X", "Y"), help="point in um")
    mode.add_argument("--near-cell", metavar="NAME", help="instance whose centre is the point")
    mode.add_argument("--reach", action="store_true", help="distance from every cell to its nearest cluster")
    mode.add_argument("--flop-reach", action="store_true",
                      help="distance from every flop to its nearest unused spare flop of the same clock")
    parser.add_argument("--kind", help="comma-separated spare kinds")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--all", action="store_true", help="also list the nearest used spares")
    parser.add_argument("--max-reach", type=float, metavar="UM")
    parser.add_argument("--json", metavar="FILE")
    parser.add_argument("--lef-dir")
    arguments = parser.parse_args()

    try:
        if not (arguments.reach or arguments.flop_reach) and (arguments.max_reach is not None or arguments.json):
            raise InputError("--max-reach and --json go with --reach")
        if arguments.flop_reach and arguments.max_reach is not None:
            raise InputError("--max-reach goes with --reach")
        if (arguments.reach or arguments.flop_reach) and (arguments.kind or arguments.all):
            raise InputError("--kind and --all go with --near or --near-cell")
        if arguments.count < 1:
            raise InputError("--count must be at least 1")
        kinds = parse_kinds(arguments.kind) if arguments.kind else set(SPARE_KINDS)

        lef_dir = arguments.lef_dir
        if lef_dir is None:
            if "FLOW_HOME" not in os.environ:
                raise InputError("FLOW_HOME is not set, so --lef-dir is needed")
            lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        if not os.path.isdir(lef_dir):
            raise InputError(f"LEF folder {lef_dir} does not exist")
        sizes = read_sizes(lef_dir)

        try:
            layout = read_def(arguments.def_file)
        except OSError as error:
            raise InputError(f"cannot read {arguments.def_file}: {error.strerror}")

        spares, centres, errors = collect_spares(layout, sizes, arguments.def_file)
        if errors:
            report_errors(errors, f"the spare population of {arguments.def_file}")

        if arguments.flop_reach:
            flops, unused, used, errors = flop_clocks(layout, read_directions(lef_dir), spares)
            if errors:
                report_errors(errors, f"the flop clocks of {arguments.def_file}")
            figures = {
                "def":    arguments.def_file,
                "clocks": measure_flop_reach(layout, sizes, flops, unused, used),
            }
            bare = [clock for clock, entry in figures["clocks"].items()
                    if entry["flops"] and not entry["unused_spare_flops"]]
            figures["pass"] = not bare
            report_flop_reach(figures["clocks"], arguments.def_file)
            if arguments.json:
                with open(arguments.json, "w") as handle:
                    json.dump(figures, handle, indent=2)
                    handle.write("\n")
            for clock in bare:
                print(f"spare_finder: {clock} has {figures['clocks'][clock]['flops']} flops "
                      f"but no unused spare flop", file=sys.stderr)
            return 0 if figures["pass"] else 1

        if not arguments.reach:
            if arguments.near_cell:
                x, y = centre(layout, sizes, find_component(layout, arguments.near_cell))
            else:
                x, y = arguments.near
            report_near(spares, x, y, kinds, arguments.count, arguments.all)
            return 0

        figures = measure_reach(layout, sizes, spares, centres)
        figures["def"] = arguments.def_file
        figures["max_reach_um"] = arguments.max_reach
        figures["pass"] = arguments.max_reach is None or figures["worst_um"] <= arguments.max_reach
        report_reach(figures, arguments.def_file, arguments.max_reach)
        if arguments.json:
            with open(arguments.json, "w") as handle:
                json.dump(figures, handle, indent=2)
                handle.write("\n")
        if not figures["pass"]:
            print(f"spare_finder: worst reach {figures['worst_um']:.3f} um from {figures['worst_cell']} "
                  f"is over the limit of {arguments.max_reach:.3f} um", file=sys.stderr)
            return 1
        return 0

    except InputError as error:
        print(f"spare_finder: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
