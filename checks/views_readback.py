#!/usr/bin/env python3
# =============================================================================
# views_readback.py : record of the hand-off views as read back
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import textwrap
from collections import Counter, defaultdict

CORNERS = ("SS", "FF")
SESSION_SCRIPT = "flow/views_readback.tcl"
TABLE_GROUPS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                "rise_constraint", "fall_constraint")
KINDS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "rising_edge": "clock-to-output", "falling_edge": "clock-to-output",
    "min_clock_tree_path": "clock tree", "max_clock_tree_path": "clock tree",
}
KIND_ORDER = ("setup", "hold", "clock-to-output", "clock tree", "combinational", "other")

# Timer roles as the session prints them, against the Liberty timing types
ROLES = {
    "setup": "setup", "hold": "hold", "Reg Clk to Q": "clock-to-output",
    "min clock tree path": "clock tree", "max clock tree path": "clock tree",
    "combinational": "combinational",
}

problems = []


def fail(message):
    print(f"FAIL views readback: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, name, line):
        self.kind, self.name, self.line = kind, name, line
        self.attributes = {}
        self.groups = []


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def parse_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("file", path, 0)
    stack = [root]
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        opening = re.match(r"^(\w+)\s*\((.*)\)\s*\{$", line)
        complex_attribute = re.match(r"^(\w+)\s*\((.*)\)\s*(;?)$", line)
        simple = re.match(r"^(\w+)\s*:\s*(.*?)\s*(;?)$", line)
        if opening:
            group = Group(opening.group(1), opening.group(2).strip().strip('"'), number)
            stack[-1].groups.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                problems.append(f"{os.path.basename(path)} line {number}: a brace closes nothing")
            else:
                stack.pop()
        elif complex_attribute:
            stack[-1].attributes[complex_attribute.group(1)] = complex_attribute.group(2)
        elif simple:
            if not simple.group(3):
                problems.append(f"{os.path.basename(path)} line {number}: attribute "
                                f"{simple.group(1)} has no semicolon")
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
        else:
            problems.append(f"{os.path.basename(path)} line {number}: unread line {line[:40]}")
    if len(stack) != 1:
        problems.append(f"{os.path.basename(path)}: {len(stack) - 1} groups left open")
    return root


def table_size(table, templates):
    if table.name == "scalar":
        return "scalar", 1
    template = templates.get(table.name)
    dimensions = []
    for index in ("index_1", "index_2", "index_3"):
        source = table.attributes.get(index) or (template.attributes.get(index) if template else None)
        if source:
            dimensions.append(len(numbers(source)))
    size = 1
    for dimension in dimensions:
        size *= dimension
    return "x".join(str(dimension) for dimension in dimensions) or "unknown", size


def read_model(path):
    top = parse_liberty(path)
    if len(top.groups) != 1 or top.groups[0].kind != "library":
        fail(f"{path} does not hold one library group")
    library = top.groups[0]
    templates = {group.name: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]
    model = {"library": library.name, "cell": cell.name, "area": cell.attributes.get("area"),
             "pins": [], "clocks": [], "arcs": Counter(), "tables": Counter(),
             "values": defaultdict(list), "library_attributes": library.attributes}

    def visit_pin(pin):
        model["pins"].append((pin.name, pin.attributes.get("direction")))
        if pin.attributes.get("clock") == "true":
            model["clocks"].append(pin.name)
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = KINDS.get(timing.attributes.get("timing_type", "combinational"),
                             "combinational" if "timing_type" not in timing.attributes else "other")
            clock = timing.attributes.get("related_pin", pin.name)
            model["arcs"][(kind, clock)] += 1
            for table in (group for group in timing.groups if group.kind in TABLE_GROUPS):
                shape, size = table_size(table, templates)
                values = numbers(table.attributes.get("values", ""))
                if len(values) != size:
                    problems.append(f"{os.path.basename(path)} line {table.line}: {len(values)} values "
                                    f"in a {shape} table")
                model["tables"][shape] += 1
                if table.kind.startswith("cell_") or table.kind.endswith("_constraint"):
                    model["values"][(kind, clock)].extend(values)

    for group in cell.groups:
        if group.kind == "pin":
            visit_pin(group)
        elif group.kind == "bus":
            for pin in (member for member in group.groups if member.kind == "pin"):
                visit_pin(pin)
    return model


# -----------------------------------------------------------------------------
# Stub top
# -----------------------------------------------------------------------------

def write_stub(model, path):
    ports = []
    buses = defaultdict(list)
    for name, direction in model["pins"]:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            buses[(match.group(1), direction)].append(int(match.group(2)))
        else:
            ports.append((name, direction, ""))
    for (name, direction), bits in buses.items():
        ports.append((name, direction, f"[{max(bits)}:{min(bits)}] "))
    ports.sort()
    with open(path, "w") as handle:
        handle.write(f"module pandanus_rpi_stub ({', '.join(name for name, _, _ in ports)});\n")
        for name, direction, width in ports:
            handle.write(f"  {direction} {width}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
        handle.write(f"  pandanus_rpi u_block (\n    {connections}\n  );\nendmodule\n")


# -----------------------------------------------------------------------------
# Session facts
# -----------------------------------------------------------------------------

def run_session(args, stub, facts):
    env = dict(os.environ, PLATFORM_DIR=args.platform, VIEW_DIR=os.path.abspath(args.views),
               READBACK_STUB=stub, READBACK_FACTS=facts)
    if os.path.exists(facts):
        os.remove(facts)
    with open(facts + ".log", "w") as log:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", SESSION_SCRIPT],
                                env=env, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(facts):
        fail(f"the read-back session ended with exit {result.returncode}, see {facts}.log")
    with open(facts + ".log") as log:
        warnings = [line.strip() for line in log if "WARNING" in line or "ERROR" in line]
    facts_lines = open(facts).read().splitlines()
    return facts_lines, warnings


def read_derates(path):
    derates = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        match = re.match(r"^set_timing_derate .*-(early|late) ([0-9.]+)(.*)$", line)
        if match:
            kind = ("macro " if "fake" in match.group(3) else "") + match.group(1)
            derates.setdefault(kind, set()).add(match.group(2))
    for kind in ("early", "late", "macro early", "macro late"):
        if len(derates.get(kind, ())) != 1:
            problems.append(f"{path} holds {len(derates.get(kind, ()))} values of the {kind} derate")
            derates[kind] = {"?"}
    return {kind: (f"{float(value):.2f}" if value != "?" else value)
            for kind, value in ((kind, next(iter(values))) for kind, values in derates.items())}


def bus_ranges(names):
    groups = defaultdict(list)
    singles = []
    for name in names:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(name)
    parts = []
    for name, bits in sorted(groups.items()):
        bits.sort()
        runs, start = [], bits[0]
        for previous, bit in zip(bits, bits[1:] + [None]):
            if bit != previous + 1:
                runs.append(f"{start}" if start == previous else f"{previous}:{start}")
                start = bit
        parts.append(f"{name}[{','.join(reversed(runs))}]")
    return parts + sorted(singles)


def wrap(items, indent="  ", width=78):
    lines, line = [], indent
    for item in items:
        if len(line) + len(item) + 1 > width and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += item + " "
    if line.strip():
        lines.append(line.rstrip())
    return lines


# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--out", required=True, help="record to write")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    lef = os.path.join(args.views, "pandanus_rpi.lef")
    libraries = {corner: os.path.join(args.views, f"pandanus_rpi_{corner}.lib") for corner in CORNERS}
    macro_ports = os.path.join(args.views, "macro_ports.txt")
    for path in [lef, macro_ports, SESSION_SCRIPT] + list(libraries.values()):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    models = {corner: read_model(path) for corner, path in libraries.items()}
    work = os.path.abspath(os.path.join(args.views, "readback"))
    os.makedirs(work, exist_ok=True)
    stub = os.path.join(work, "pandanus_rpi_stub.v")
    write_stub(models["SS"], stub)
    facts, warnings = run_session(args, stub, os.path.join(work, "facts.txt"))

    views = os.path.relpath(args.views)
    out = ["Hand-off views read back", ""]
    out.extend(textwrap.wrap(
        f"Written by checks/views_readback.py from {views}. One timing session read the technology "
        f"LEF and pandanus_rpi.lef, then pandanus_rpi_SS.lib and pandanus_rpi_FF.lib as two corners, "
        f"under a stub top that instantiates the block once, and linked it. The session gave "
        f"{len(warnings)} warnings or errors.", 78))
    out.extend(f"  {warning}" for warning in warnings[:10])

    # Abstract
    pins = [line.split() for line in facts if line.startswith("pin ")]
    size = next(line.split()[1:] for line in facts if line.startswith("size "))
    signal = [pin for pin in pins if pin[2] not in ("POWER", "GROUND")]
    supply = [pin for pin in pins if pin[2] in ("POWER", "GROUND")]
    sides = Counter()
    for pin in signal:
        for side in pin[4].split(","):
            sides[side] += 1
    layers = Counter(layer for pin in signal for layer in pin[6].split(",") if len(pin) > 6)
    directions = Counter(pin[3] for pin in signal)
    out.append("")
    out.append("1 Abstract LEF")
    out.append("")
    out.append(f"Outline {size[0]} x {size[1]} um. Signal pins {len(signal)} "
               f"({', '.join(f'{count} {kind.lower()}' for kind, count in sorted(directions.items()))}).")
    out.append("")
    out.append(f"  {'side':<8} {'pins':>6}")
    for side in ("north", "south", "east", "west", "inside"):
        out.append(f"  {side:<8} {sides.get(side, 0):>6}")
    out.append(f"  pin layers: {', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}")
    out.append("")
    out.append(f"  {'supply pin':<12} {'use':<8} {'shapes':>7}  layers")
    for pin in supply:
        out.append(f"  {pin[1]:<12} {pin[2].lower():<8} {pin[5]:>7}  {pin[6] if len(pin) > 6 else '-'}")
    obstructions = defaultdict(lambda: [0, 0.0])
    for line in facts:
        if line.startswith("obstruction "):
            _, layer, area = line.split()
            obstructions[layer][0] += 1
            obstructions[layer][1] += float(area)
    out.append("")
    out.append(f"  {'obstruction':<12} {'shapes':>7} {'area (um2)':>12}")
    for layer in sorted(obstructions):
        count, area = obstructions[layer]
        out.append(f"  {layer:<12} {count:>7} {area:>12.1f}")
    if not signal or not supply:
        problems.append("the abstract has no signal pins or no supply pins")
    lef_names = {pin[1] for pin in pins}
    out.append("")
    for corner in CORNERS:
        liberty_names = {name for name, _ in models[corner]["pins"]}
        differing = sorted(lef_names ^ liberty_names)
        if differing:
            problems.append(f"{len(differing)} pins differ between the LEF and the {corner} model, "
                            f"such as {differing[0]}")
        out.append(f"  LEF pins also in the {corner} model: {len(lef_names & liberty_names)} of {len(lef_names)}")

    # Liberty
    timer_arcs = {corner: Counter() for corner in CORNERS}
    for line in facts:
        if line.startswith("arc "):
            corner, role, source, target = line[4:].split("|")
            source = target if source == "-" else source
            timer_arcs[corner][(ROLES.get(role, "other"), source)] += 1
    for line in facts:
        if line.startswith("library ") and line.split()[2] != "read":
            problems.append(f"the timer holds no {line.split()[1]} model of the block")

    for number, corner in enumerate(CORNERS, 2):
        model = models[corner]
        out.append("")
        out.append(f"{number} Liberty {corner} ({os.path.basename(libraries[corner])})")
        out.append("")
        out.extend(textwrap.wrap(
            f"Library {model['library']}, cell {model['cell']}, area {model['area']} um2, "
            f"{len(model['pins'])} pins, clocks {', '.join(model['clocks'])}. "
            f"Nominal {model['library_attributes'].get('nom_voltage')} V, "
            f"{model['library_attributes'].get('nom_temperature')} C.", 78))
        out.append("")
        out.append(f"  {'arc':<16} {'clock':<10} {'file':>6} {'timer':>6} {'min (ps)':>10} {'max (ps)':>10}")
        keys = sorted(set(model["arcs"]) | set(timer_arcs[corner]),
                      key=lambda key: (KIND_ORDER.index(key[0]) if key[0] in KIND_ORDER else 9, key[1]))
        for key in keys:
            values = model["values"].get(key, [])
            low = f"{min(values):.1f}" if values else "-"
            high = f"{max(values):.1f}" if values else "-"
            in_file, in_timer = model["arcs"].get(key, 0), timer_arcs[corner].get(key, 0)
            if in_file != in_timer:
                problems.append(f"{corner}: {in_file} {key[0]} arcs of {key[1]} in the file, "
                                f"{in_timer} in the timer")
            out.append(f"  {key[0]:<16} {key[1]:<10} {in_file:>6} {in_timer:>6} {low:>10} {high:>10}")
        out.append("  tables: " + ", ".join(f"{count} {shape}" if shape == "scalar" else f"{count} of {shape} points"
                                            for shape, count in sorted(model["tables"].items())))

    if models["SS"]["arcs"] != models["FF"]["arcs"]:
        problems.append("the SS and FF models hold different arcs")
    for key in models["SS"]["arcs"]:
        if key[0] == "clock-to-output":
            slow, fast = max(models["SS"]["values"][key]), max(models["FF"]["values"][key])
            if fast >= slow:
                problems.append(f"the FF clock-to-output of {key[1]} ({fast:.1f} ps) is not below SS ({slow:.1f} ps)")

    # Macros
    lines = open(macro_ports).read().splitlines()
    macro_count = next((line.split()[1] for line in lines if line.startswith("macros ")), "?")
    inputs = [line.split()[1] for line in lines if line.startswith("input ")]
    outputs = [line.split()[1] for line in lines if line.startswith("output ")]
    out.append("")
    out.append(f"{len(CORNERS) + 2} Figures that rest on the typical-only macro models")
    out.append("")
    derates = read_derates(os.path.join(args.views, "pandanus_rpi.func.sdc"))
    out.extend(textwrap.wrap(
        f"The {macro_count} SRAM and register-file macros have one typical Liberty view, read "
        f"unchanged at SS and at FF. The constraints derate their cell delays by "
        f"{derates['macro early']} early and {derates['macro late']} late at every corner, against "
        f"{derates['early']} and {derates['late']} for the standard cells, and both models were "
        "written under those derates. The figures below rest on them.", 78))
    out.append("")
    out.append(f"- Setup and hold arcs of the input ports whose paths end at a macro pin ({len(inputs)}):")
    out.extend(wrap(bus_ranges(inputs), "    ") if inputs else ["    none"])
    out.append(f"- Clock-to-output arcs of the output ports whose paths start at a macro ({len(outputs)}):")
    out.extend(wrap(bus_ranges(outputs), "    ") if outputs else ["    none"])
    out.append("- None of the clock tree arcs, which hold buffer and wire delays only.")
    out.append("- Paths from one register or macro to another stay inside the block and are")
    out.append("  not in the models; their slack is that of sign-off.")

    out.append("")
    out.append("Findings")
    out.append("")
    out.extend(f"- {problem}" for problem in problems)
    if not problems:
        out.append("- none")
    out.append("")
    out.append(f"VIEWS READBACK {'FAIL' if problems else 'PASS'}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for problem in problems:
        print(f"FAIL views readback: {problem}")
    print(f"{out[-1]}: {os.path.relpath(args.out)}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
