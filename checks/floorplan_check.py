#!/usr/bin/env python3
# =============================================================================
# floorplan_check.py : placed design against floorplan and scan targets
# =============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

ASPECT_RATIO       = 2.0
ASPECT_TOLERANCE   = 0.01
CORE_SIZE_UM       = (302.4, 151.2)
CORE_MARGIN_UM     = 2.16
OUTLINE_TOLERANCE  = 0.001
UTILIZATION_RANGE  = (50.0, 57.0)
MACRO_KEEPOUT_UM   = 2.0
MACRO_ORIENTS      = {"N", "FN"}
SCAN_CHAINS        = 16
TOP_ROUTING_LAYER  = "M7"
CLOCK_PORTS        = ("clk_core", "clk_emu", "pclk")

PIN_EDGES = [
    ("axi_",      "north"),
    ("clk_core",  "north"),
    ("rst_core_n", "north"),
    ("inj_",      "south"),
    ("ret_",      "south"),
    ("clk_emu",   "south"),
    ("rst_emu_n", "south"),
    ("apb_",      "west"),
    ("irq",       "west"),
    ("pclk",      "west"),
    ("rst_pclk_n", "west"),
    ("scan_",     "east"),
    ("test_mode", "east"),
]

PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "units": 1000}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                record = pending.strip()
                pending = ""
                if section == "COMPONENTS":
                    match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", record)
                    if match:
                        design["components"][match.group(1)] = (
                            match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
                    else:
                        fields = record.split()
                        design["components"][fields[1]] = (fields[2], None, None, None)
                elif section == "PINS":
                    name = record.split()[1]
                    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
                    design["pins"][name] = (int(match.group(2)), int(match.group(3))) if match else None
                elif section == "NETS":
                    name = record.split()[1]
                    design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", record)
    return design


def read_config(path, settings=None):
    # Included files are read in place, with the folder of the including
    # file for $(FLOW_DIR) and $(dir $(lastword $(MAKEFILE_LIST))), so that
    # a later setting replaces an earlier one as in make.
    settings = {} if settings is None else settings
    folder = os.path.dirname(os.path.abspath(path))
    with open(path) as config:
        for line in config:
            include = re.match(r"\s*include\s+(.+?)\s*$", line)
            if include:
                name = include.group(1)
                name = name.replace("$(dir $(lastword $(MAKEFILE_LIST)))", folder + "/")
                name = name.replace("$(FLOW_DIR)", folder)
                if "$" in name:
                    raise SystemExit(f"FAIL cannot resolve the include '{include.group(1)}' of {path}")
                read_config(name, settings)
                continue
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_outline(design, masters, rows_core):
    units = design["units"]
    core_x0, core_y0, core_x1, core_y1 = rows_core
    width = (core_x1 - core_x0) / units
    height = (core_y1 - core_y0) / units
    ratio = width / height
    print(f"core {width:.2f} x {height:.2f} um, aspect {ratio:.3f}")
    if abs(ratio - ASPECT_RATIO) > ASPECT_TOLERANCE * ASPECT_RATIO:
        fail(f"aspect ratio {ratio:.3f}, target {ASPECT_RATIO}")
    if not outline_equal((width, height), CORE_SIZE_UM):
        fail(f"core {width:.2f} x {height:.2f} um, the frozen outline is "
             f"{CORE_SIZE_UM[0]:.2f} x {CORE_SIZE_UM[1]:.2f}")

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_size = ((die_x1 - die_x0) / units, (die_y1 - die_y0) / units)
    frozen_die = tuple(size + 2 * CORE_MARGIN_UM for size in CORE_SIZE_UM)
    print(f"die {die_size[0]:.2f} x {die_size[1]:.2f} um, {die_size[0] * die_size[1]:.1f} um2")
    if not outline_equal(die_size, frozen_die):
        fail(f"die {die_size[0]:.2f} x {die_size[1]:.2f} um, the frozen outline is "
             f"{frozen_die[0]:.2f} x {frozen_die[1]:.2f}")
    if (core_x0 - die_x0) / units < CORE_MARGIN_UM - OUTLINE_TOLERANCE \
            or (core_y0 - die_y0) / units < CORE_MARGIN_UM - OUTLINE_TOLERANCE:
        fail(f"core starts at ({core_x0 / units:.2f}, {core_y0 / units:.2f}), "
             f"inside the {CORE_MARGIN_UM} um margin")

    utilization = 100.0 * placed_area(design, masters) / (width * height)
    print(f"utilization {utilization:.1f} % placed")
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        fail(f"utilization {utilization:.1f} % outside {UTILIZATION_RANGE}")
    return width * height


def outline_equal(size, frozen):
    return all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(size, frozen))


def placed_area(design, masters):
    area = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        kind = masters.get(master)
        if kind is None:
            fail(f"{name}: master {master} not in the LEF")
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        area += kind["size"][0] * kind["size"][1]
    return area


# The floorplan database holds the netlist with its scan flops, the macros
# and the taps, before any buffer of placement or repair.
def report_starting_utilization(path, masters, core_area):
    design = read_def(path)
    if not design.get("components"):
        fail(f"{path} holds no floorplan")
        return
    utilization = 100.0 * placed_area(design, masters) / core_area
    print(f"utilization {utilization:.1f} % at the floorplan (netlist with scan, macros, taps)")


def macro_boxes(design, masters):
    units = design["units"]
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if masters.get(master, {}).get("class") != "BLOCK":
            continue
        width, height = masters[master]["size"]
        boxes[name] = (x / units, y / units, x / units + width, y / units + height, orient)
    return boxes


def check_macros(design, masters, rows_core):
    units = design["units"]
    boxes = macro_boxes(design, masters)
    print(f"macros {len(boxes)}")
    if len(boxes) != 19:
        fail(f"{len(boxes)} macros, 19 expected")
    core = [value / units for value in rows_core]
    for name, (x0, y0, x1, y1, orient) in boxes.items():
        if orient not in MACRO_ORIENTS:
            fail(f"{name}: orientation {orient}, only N or FN allowed")
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            fail(f"{name}: outside the core")

    # keep-out around every macro
    near = 0
    for name, (master, x, y, orient) in design["components"].items():
        kind = masters.get(master)
        if kind is None or kind["class"] == "BLOCK" or x is None:
            continue
        cx0 = x / units
        cy0 = y / units
        cx1 = cx0 + kind["size"][0]
        cy1 = cy0 + kind["size"][1]
        for macro, (x0, y0, x1, y1, orient) in boxes.items():
            gap_x = max(x0 - cx1, cx0 - x1)
            gap_y = max(y0 - cy1, cy0 - y1)
            if gap_x < MACRO_KEEPOUT_UM - 1e-6 and gap_y < MACRO_KEEPOUT_UM - 1e-6:
                near += 1
                if near <= 5:
                    fail(f"{name} lies within {MACRO_KEEPOUT_UM} um of {macro}")
    if near > 5:
        fail(f"{near} cells in all lie within the macro keep-outs")


def check_pins(design):
    x0, y0, x1, y1 = design["die"]
    for name, place in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        expected = None
        for prefix, edge in PIN_EDGES:
            if name.startswith(prefix):
                expected = edge
                break
        if expected is None:
            fail(f"pin {name}: no edge is planned for it")
            continue
        if place is None:
            fail(f"pin {name}: not placed")
            continue
        x, y = place
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distance, key=distance.get)
        if edge != expected:
            fail(f"pin {name} on the {edge} edge, planned {expected}")


def check_scan(design, masters, spare_pattern=None):
    driver = {}
    loads = defaultdict(list)
    pin_net = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if pin in design["pins"] and net == pin and not pin.startswith("scan_out"):
                    driver[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))
                continue
            master = design["components"].get(instance, ("",))[0]
            direction = masters.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def master_of(instance):
        return design["components"].get(instance, ("",))[0]

    def next_stage(net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif PASS_THROUGH.match(master_of(instance)):
                    output = [p for p, d in masters[master_of(instance)]["pins"].items() if d == "OUTPUT"]
                    if output and (instance, output[0]) in pin_net:
                        stack.append(pin_net[(instance, output[0])])
        return found

    def clock_domain(instance):
        roots = set()
        stack = [pin_net.get((instance, "CLK"))]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in CLOCK_PORTS:
                roots.add(net)
                continue
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                continue
            master = master_of(source[0])
            for pin, direction in masters[master]["pins"].items():
                if direction == "INPUT" and pin not in ("ENA", "SE", "VDD", "VSS"):
                    stack.append(pin_net.get((source[0], pin)))
        return roots

    scan_flops = {name for name, entry in design["components"].items() if entry[0].startswith("SDF")}
    on_chain = set()
    for chain in range(SCAN_CHAINS):
        net = f"scan_in[{chain}]"
        if net not in design["nets"]:
            fail(f"chain {chain}: no net {net}")
            continue
        length = 0
        domains = set()
        ended = False
        while not ended:
            stage = next_stage(net)
            flops = [entry for entry in stage if entry[0] != "PIN"]
            ports = [entry for entry in stage if entry[0] == "PIN"]
            if len(flops) == 1 and not ports:
                flop = flops[0][0]
                if flop in on_chain:
                    fail(f"chain {chain}: {flop} reached twice")
                    break
                on_chain.add(flop)
                length += 1
                domains |= clock_domain(flop)
                net = pin_net.get((flop, "QN"))
            elif not flops and ports == [("PIN", f"scan_out[{chain}]")]:
                ended = True
            else:
                fail(f"chain {chain}: broken after {length} flops ({len(flops)} scan inputs, ports {ports})")
                break
        if ended:
            print(f"chain {chain:2d}  {length:5d} flops  {' '.join(sorted(domains))}")
            if len(domains) != 1:
                fail(f"chain {chain}: clock domains {sorted(domains)}, one expected")
    missed = scan_flops - on_chain

    # Spare flops stay off the chains while no fix uses them, so only an
    # unused one may be missed: its QN drives nothing.
    if spare_pattern:
        spares = {name for name in missed if re.fullmatch(spare_pattern, name)}
        used = sorted(name for name in spares if loads.get(pin_net.get((name, "QN"))))
        if used:
            fail(f"{len(used)} spare flops drive a load and are on no chain, e.g. {used[0]}")
        print(f"spare flops off the chains: {len(spares)}")
        missed -= spares
    if missed:
        fail(f"{len(missed)} scan flops on no chain, e.g. {sorted(missed)[0]}")


def check_settings(settings):
    top = settings.get("MAX_ROUTING_LAYER")
    print(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {top}")
    if top != TOP_ROUTING_LAYER:
        fail(f"MAX_ROUTING_LAYER is {top}, signal routing must stop at {TOP_ROUTING_LAYER}")
    width, height = CORE_SIZE_UM
    margin = CORE_MARGIN_UM
    core = [margin, margin, margin + width, margin + height]
    die = [0.0, 0.0, width + 2 * margin, height + 2 * margin]
    for name, frozen in (("CORE_AREA", core), ("DIE_AREA", die)):
        try:
            value = [float(word) for word in settings.get(name, "").split()]
        except ValueError:
            value = []
        if len(value) != 4 or not outline_equal(value, frozen):
            fail(f"{name} is '{settings.get(name)}', the frozen outline is "
                 f"{' '.join(f'{number:g}' for number in frozen)}")
    for name in ("CORE_UTILIZATION", "CORE_ASPECT_RATIO"):
        if name in settings:
            fail(f"{name} is set, the outline is fixed by CORE_AREA and DIE_AREA")


def core_from_rows(path, units):
    x0 = y0 = 10 ** 12
    x1 = y1 = -1
    with open(path) as handle:
        for line in handle:
            if not line.startswith("ROW "):
                if x1 >= 0 and line.startswith(("TRACKS", "COMPONENTS", "VIAS", "GCELLGRID")):
                    break
                continue
            words = line.split()
            x = int(words[3])
            y = int(words[4])
            count = int(words[7])
            step = int(words[11])
            x0 = min(x0, x)
            y0 = min(y0, y)
            x1 = max(x1, x + count * step)
            y1 = max(y1, y + 270)
    return (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--floorplan", help="floorplan DEF, for the starting utilization")
    parser.add_argument("--spare-flops", metavar="REGEX", help="names of spare flops, which may stay off the chains while unused")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "*.lef")))
    if not lefs:
        print(f"FAIL no LEF files under {arguments.platform}")
        return 1
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)
    if "die" not in design or not design["components"]:
        print(f"FAIL {arguments.def_file} holds no placed design")
        return 1
    rows_core = core_from_rows(arguments.def_file, design["units"])

    core_area = check_outline(design, masters, rows_core)
    if arguments.floorplan:
        report_starting_utilization(arguments.floorplan, masters, core_area)
    check_macros(design, masters, rows_core)
    check_pins(design)
    check_scan(design, masters, arguments.spare_flops)
    check_settings(read_config(arguments.config))

    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} findings")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
