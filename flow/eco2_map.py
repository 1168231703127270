#!/usr/bin/env python3
# =============================================================================
# eco2_map.py : spare cells chosen for the ECO 2 count wait
# =============================================================================

import argparse
import re
import subprocess
import sys

# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------

# Existing cells whose pins the change reads or rewires, with the master each
# must have in release 1.2. The choice of spares is made around them.
ANCHORS = {
    "u_apb_registers.cycle_request$_DFFE_PP_": "SDFHx1_ASAP7_75t_L",
    "u_apb_registers.cycle_seen$_DFF_P_":      "SDFHx1_ASAP7_75t_L",
    "u_apb_registers.u_done_sync.stage[1]$_DFF_P_": "SDFHx1_ASAP7_75t_L",
    "eco1_cell_4":   "XNOR2x2_ASAP7_75t_L",
    "_065447_":      "AND2x2_ASAP7_75t_L",
    "eco1_cell_435": "AND2x2_ASAP7_75t_L",
    "_075655_":      "INVx1_ASAP7_75t_L",
    "eco1_cell_539": "OA331x1_ASAP7_75t_L",
    "_065853_":      "AO33x2_ASAP7_75t_L",
}

# Function, spare kind and register of the specification's count wait
# (specification, section 14). Gates are listed in the order they are chosen.
GATES = [
    ("wait_hit",      "nor2"),
    ("wait_keep",     "nor2"),
    ("wait_keep_n",   "inv"),
    ("wait_next",     "aoi21"),
    ("copied_next",   "aoi21"),
    ("request_turn",  "xor2"),
    ("request_hold",  "nand2"),
    ("request_gate",  "nand2"),
    ("request_next",  "nor2"),
    ("busy_view",     "nand2"),
    ("busy_view_n",   "inv"),
    ("done_copied",   "nor2"),
    ("done_view_n",   "nand2"),
    ("done_rise",     "nor2"),
]
FLOPS = ["count_wait", "count_request", "count_copied", "done_low"]

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
FINDER_ROW = re.compile(r"^(spare_\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\d.]+)$")


class MapError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def read_def(path):
    places, clock_of, units = {}, {}, None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    places[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                words = line.split()
                if words and words[0] == "-":
                    net = words[1]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if pin == "CLK" and net:
                        clock_of[unescape(inst)] = net
    if units is None:
        raise MapError(f"{path} has no UNITS line")
    return places, clock_of, units


def leaf_root(net):
    match = re.fullmatch(r"clknet_leaf_\d+_(_\d+_)", net)
    return match.group(1) if match else None


# -----------------------------------------------------------------------------
# Spare finder
# -----------------------------------------------------------------------------

def query(finder, def_path, x, y, kind, count):
    command = finder + [def_path, "--near", f"{x:.3f}", f"{y:.3f}", "--kind", kind, "--count", str(count)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise MapError(f"spare finder failed: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    if not lines or not lines[0].startswith("Unused spares nearest"):
        raise MapError(f"spare finder output not understood: {lines[:1]}")
    if len(lines) > 1 and lines[1].strip() == "none":
        return []
    rows = []
    for line in lines[2:]:
        match = FINDER_ROW.match(line.strip())
        if not match:
            raise MapError(f"spare finder line not understood: {line}")
        rows.append((match.group(1), match.group(2), float(match.group(5)), float(match.group(6)),
                     float(match.group(7))))
    return rows


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                raise MapError(f"{path}: line not understood: {line.rstrip()}")
            chains.setdefault(int(fields[0]), []).append(unescape(fields[3]))
    return chains


def write_chains(path, chains):
    with open(path, "w") as handle:
        for chain in sorted(chains):
            for position, name in enumerate(chains[chain]):
                escaped = name.replace("[", "\\[").replace("]", "\\]")
                handle.write(f"{chain:2d} {position:5d} {position % 2} {escaped}\n")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(prog="eco2_map")
    parser.add_argument("def_file")
    parser.add_argument("chains")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--used", required=True)
    arguments = parser.parse_args()

    try:
        places, clock_of, units = read_def(arguments.def_file)
        finder = [sys.executable, "checks/spare_finder.py", "--lef-dir", arguments.lef_dir]

        for name, master in ANCHORS.items():
            if name not in places:
                raise MapError(f"{name} is not in {arguments.def_file}")
            if places[name][0] != master:
                raise MapError(f"{name} is a {places[name][0]}, not a {master}")
        x = sum(places[name][1] for name in ANCHORS) / len(ANCHORS) / units
        y = sum(places[name][2] for name in ANCHORS) / len(ANCHORS) / units

        # Gates: the nearest unused spare of each kind, one at a time
        chosen = {}
        taken = set()
        for function, kind in GATES:
            rows = [row for row in query(finder, arguments.def_file, x, y, kind, 40) if row[0] not in taken]
            if not rows:
                raise MapError(f"no unused {kind} spare left for {function}")
            chosen[function] = rows[0]
            taken.add(rows[0][0])

        # Flops: unused spares on a leaf of the registers' own clock tree
        root = leaf_root(clock_of.get("u_apb_registers.cycle_seen$_DFF_P_", ""))
        if root is None:
            raise MapError("the clock leaf of u_apb_registers.cycle_seen is not a clock tree leaf")
        rows = [row for row in query(finder, arguments.def_file, x, y, "flop", 400)
                if leaf_root(clock_of.get(row[0], "")) == root]
        if len(rows) < len(FLOPS):
            raise MapError(f"only {len(rows)} unused spare flops on the pclk tree")
        for function, row in zip(FLOPS, rows):
            chosen[function] = row

        # Each flop goes ahead of the nearest chain flop of the same tree.
        chains = read_chains(arguments.chains)
        position_of = {name: (chain, index) for chain, names in chains.items() for index, name in enumerate(names)}
        splices = {}
        for function in FLOPS:
            name, _, fx, fy, _ = chosen[function]
            best = None
            for flop, (chain, index) in position_of.items():
                if index == 0 or leaf_root(clock_of.get(flop, "")) != root or flop in splices.values():
                    continue
                _, px, py = places[flop]
                distance = abs(px / units - fx) + abs(py / units - fy)
                if best is None or distance < best[0]:
                    best = (distance, flop)
            if best is None:
                raise MapError(f"no chain flop on the pclk tree for {name}")
            splices[function] = best[1]
        # Every SDFHx1 inverts, so a chain keeps the polarity of its scan
        # output only if it gains an even number of flops.
        added = {}
        for function in FLOPS:
            after = splices[function]
            chain, index = position_of[after]
            chains[chain].insert(chains[chain].index(after), chosen[function][0])
            added[chain] = added.get(chain, 0) + 1
        odd = sorted(chain for chain, count in added.items() if count % 2)
        if odd:
            raise MapError(f"chains {odd} gain an odd number of flops, which inverts their scan output")
        write_chains(arguments.chains_out, chains)

        with open(arguments.tcl, "w") as handle:
            handle.write("# Written by flow/eco2_map.py from the spare finder's answers\n")
            handle.write(f"set eco2_anchor {{{x:.3f} {y:.3f}}}\n")
            handle.write("set eco2_spares [dict create]\n")
            for function, row in chosen.items():
                handle.write(f"dict set eco2_spares {function} {row[0]}\n")
            handle.write("set eco2_splices [dict create]\n")
            for function, flop in splices.items():
                handle.write(f"dict set eco2_splices {function} {tcl_word(flop)}\n")

        with open(arguments.table, "w") as handle:
            handle.write(f"# Written by flow/eco2_map.py from the spare finder's answers on {arguments.def_file}\n")
            handle.write(f"# Distances are from the centre of the rewired cells at ({x:.3f}, {y:.3f}) um.\n")
            handle.write(f"{'function':16s} {'kind':6s} {'spare':24s} {'x (um)':>9s} {'y (um)':>9s} {'distance (um)':>14s}  scan chain\n")
            for function, row in chosen.items():
                splice = ""
                if function in splices:
                    chain, _ = position_of[splices[function]]
                    splice = f"chain {chain}, ahead of {splices[function]}"
                handle.write(f"{function:16s} {row[1]:6s} {row[0]:24s} {row[2]:9.3f} {row[3]:9.3f} {row[4]:14.3f}  {splice}\n")

        with open(arguments.used, "w") as handle:
            for function, row in chosen.items():
                handle.write(row[0] + "\n")

    except (MapError, OSError) as error:
        print(f"eco2_map: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
