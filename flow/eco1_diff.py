#!/usr/bin/env python3
# ==============================================================================
# eco1_diff.py : changed register cones between two synthesized netlists
# ==============================================================================
"""Writes the netlist edit of the engineering change as a list of calls for
the layout script (eco_net, eco_cell, eco_register, eco_reconnect): the input
cones of the new registers and of the release registers that the patch
changes, copied from the patched netlist.

Synthesis restructures the whole netlist after a small change, so cones are
not compared by structure. The changed registers are declared, and random
simulation of both netlists from common register states must find no other
register, macro pin or port whose input function differs. Simulation can
miss a rare difference, so the finished layout is proved equal to the patched
RTL afterwards.
"""

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
from collections import defaultdict


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

def liberty_functions(paths, wanted):
    """Output pin functions and input pins of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    if cell and cell not in cells:
                        cells[cell] = {"inputs": [], "outputs": {}, "sequential": False}
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cells[cell]["sequential"] = True
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input" and pin not in cells[cell]["inputs"]:
                        cells[cell]["inputs"].append(pin)
                    if direction == "output":
                        cells[cell]["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin and direction == "output":
                    cells[cell]["outputs"][pin] = match.group(1)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        sys.exit("FAIL eco diff: no Liberty cell for " + ", ".join(missing))
    return cells


def parse_function(text):
    """Liberty Boolean expression into a nested tuple tree."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function " + text)
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError("unparsed function " + text)
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.inputs = []
        self.outputs = []
        self.cells = {}
        identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
        for statement in self.statements(body):
            match = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            if match:
                names = [name.strip() for name in match.group(5).split(",")]
                bits = []
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        step = 1 if high >= low else -1
                        bits += [f"{name}[{i}]" for i in range(low, high + step, step)]
                    else:
                        bits.append(name)
                if match.group(1) == "input":
                    self.inputs += bits
                elif match.group(1) == "output":
                    self.outputs += bits
                continue
            if statement.startswith("assign"):
                sys.exit("FAIL eco diff: assign statements are not handled: " + statement[:80])
            match = re.match(identifier + r"\s+" + identifier + r"\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit("FAIL eco diff: unparsed statement: " + statement[:80])
            master, name, pins = match.group(1), self.plain(match.group(2)), match.group(3)
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
                value = value.strip()
                if value.startswith("{"):
                    nets = [self.plain(net.strip()) for net in value.strip("{} ").split(",")]
                    for index, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{index}]"] = net
                elif value:
                    connections[pin] = self.plain(value)
            self.cells[name] = (master, connections)

    @staticmethod
    def statements(body):
        statement = []
        for token in re.split(r"(\\\S+\s|;)", body):
            if token == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def plain(name):
        return name[1:].strip() if name.startswith("\\") else name


def register_key(name):
    return name.split("$")[0]


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, library, macros):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaves = {}
        self.endpoints = {}
        self.order = []
        self.sequential = {}
        for name, (master, pins) in netlist.cells.items():
            is_macro = any(master.startswith(prefix) for prefix in macros)
            info = None if is_macro else library[master]
            is_sequential = is_macro or info["sequential"]
            self.sequential[name] = is_sequential
            for pin, net in pins.items():
                base = pin.split("[")[0]
                output = (is_macro and base in ("rd_out", "rdata_out")) or \
                         (info is not None and pin in info["outputs"])
                if output:
                    self.driver[net] = (name, pin)
                    if is_sequential:
                        key = ("reg", register_key(name), pin) if not is_macro else ("macro", name, pin)
                        self.leaves[net] = key
                else:
                    self.loads[net].append((name, pin))
                    if is_sequential and base not in ("CLK", "clk", "rclk", "wclk"):
                        key = ("reg", register_key(name), pin) if not is_macro else ("macro", name, pin)
                        self.endpoints[key] = net
        for port in netlist.inputs:
            self.leaves[port] = ("port", port)
        for port in netlist.outputs:
            self.endpoints[("port", port)] = port
        self.topological()

    def topological(self):
        state = {}
        order = []
        for name in self.netlist.cells:
            if self.sequential[name] or name in state:
                continue
            stack = [(name, False)]
            while stack:
                cell, done = stack.pop()
                if done:
                    state[cell] = 2
                    order.append(cell)
                    continue
                if state.get(cell) == 2:
                    continue
                if state.get(cell) == 1:
                    sys.exit("FAIL eco diff: combinational loop through " + cell)
                state[cell] = 1
                stack.append((cell, True))
                master, pins = self.netlist.cells[cell]
                for pin in self.library[master]["inputs"]:
                    net = pins.get(pin)
                    if net is None or net in self.leaves:
                        continue
                    source = self.driver.get(net)
                    if source and not self.sequential[source[0]] and state.get(source[0]) != 2:
                        stack.append((source[0], False))
        self.order = order

    def simulate(self, leaf_values, mask):
        values = {}
        for net, key in self.leaves.items():
            values[net] = leaf_values(key)
        for cell in self.order:
            master, pins = self.netlist.cells[cell]
            info = self.library[master]
            inputs = {}
            for pin in info["inputs"]:
                net = pins.get(pin)
                if net is None or net not in values:
                    sys.exit(f"FAIL eco diff: {cell} pin {pin} has no driven net")
                inputs[pin] = values[net]
            for pin, function in info["outputs"].items():
                if pin in pins:
                    values[pins[pin]] = evaluate(parse_cached(function), inputs, mask)
        return values

    def cone(self, net):
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.leaves:
                continue
            source = self.driver.get(current)
            if source is None:
                sys.exit(f"FAIL eco diff: net {current} has no driver")
            cell = source[0]
            if cell in seen:
                continue
            seen.add(cell)
            cells.append(cell)
            master, pins = self.netlist.cells[cell]
            for pin in self.library[master]["inputs"]:
                stack.append(pins[pin])
        return cells


parsed = {}


def parse_cached(function):
    if function not in parsed:
        parsed[function] = parse_function(function)
    return parsed[function]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="synthesized netlist of the release")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro", nargs="+", default=["fakeram", "fakeregfile"])
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--changed", nargs="+", required=True,
                        help="patterns of the release registers whose input logic the patch changes")
    parser.add_argument("--edit", required=True, help="edit script to write")
    parser.add_argument("--summary", required=True, help="summary to write")
    arguments = parser.parse_args()

    release = Netlist(arguments.release)
    patched = Netlist(arguments.patched)
    wanted = {master for master, _ in list(release.cells.values()) + list(patched.cells.values())
              if not any(master.startswith(prefix) for prefix in arguments.macro)}
    library = liberty_functions(arguments.lib, wanted)
    old = Design(release, library, arguments.macro)
    new = Design(patched, library, arguments.macro)

    # Leaf values: one random word a register state, port or macro output.
    # A register drives QN as the inverse of its state.
    width = 1024
    mask = (1 << width) - 1
    common = sorted(set(old.endpoints) & set(new.endpoints))
    registers = {key[1] for key in common if key[0] == "reg"}
    declared = set()
    for pattern in arguments.changed:
        matches = {name for name in registers if fnmatch.fnmatchcase(name, pattern)}
        if not matches:
            sys.exit(f"FAIL eco diff: changed register pattern {pattern} matches no register")
        declared |= matches
    changed = {key for key in common if key[0] == "reg" and key[1] in declared and key[2] == "D"}
    differing = set()
    for round_number in range(arguments.rounds):
        seed = random.Random(round_number)
        words = {}
        bias = round_number % 4

        def leaf_value(key):
            state_key = key[:2] if key[0] == "reg" else key
            if state_key not in words:
                word = seed.getrandbits(width)
                for _ in range(bias):
                    word &= seed.getrandbits(width) if round_number % 8 < 4 else ~seed.getrandbits(width) & mask
                    word |= 0
                words[state_key] = word
            word = words[state_key]
            return (~word & mask) if key[0] == "reg" and key[2] == "QN" else word

        old_values = old.simulate(leaf_value, mask)
        new_values = new.simulate(leaf_value, mask)
        for key in common:
            if old_values[old.endpoints[key]] != new_values[new.endpoints[key]]:
                differing.add(key)

    undeclared = sorted(differing - changed)
    if undeclared:
        sys.exit("FAIL eco diff: inputs changed without being declared: "
                 + ", ".join(" ".join(key) for key in undeclared[:20]))
    unseen = sorted(key[1] for key in changed - differing)
    if unseen:
        print(f"eco diff: {len(unseen)} declared registers showed no difference in simulation")
    added = sorted(set(new.endpoints) - set(old.endpoints))
    removed = sorted(set(old.endpoints) - set(new.endpoints))
    if removed:
        sys.exit("FAIL eco diff: endpoints of the release are gone: " + ", ".join(map(str, removed[:10])))
    for key in sorted(changed):
        if key[0] != "reg" or key[2] != "D":
            sys.exit(f"FAIL eco diff: changed endpoint {key} is not a register input")

    # New registers, by name in the patched netlist
    release_registers = {register_key(name): name for name, (master, _) in release.cells.items()
                         if old.sequential[name]}
    new_registers = sorted({name for name in patched.cells if new.sequential[name]
                            and register_key(name) not in release_registers})
    for name in new_registers:
        if any(name.startswith(prefix) for prefix in arguments.macro):
            sys.exit("FAIL eco diff: new macro " + name)

    # Cones to copy: D of every changed register and of every new register
    roots = [(release_registers[key[1]], "D", new.endpoints[key]) for key in sorted(changed)]
    cone_cells = []
    seen = set()
    for name in new_registers:
        for cell in new.cone(patched.cells[name][1]["D"]):
            if cell not in seen:
                seen.add(cell)
                cone_cells.append(cell)
    for _, _, net in roots:
        for cell in new.cone(net):
            if cell not in seen:
                seen.add(cell)
                cone_cells.append(cell)

    # Net references
    new_nets = {}

    def reference(net):
        if net in new.leaves:
            key = new.leaves[net]
            if key[0] == "port":
                return "{port %s}" % tcl_word(net)
            if key[0] == "macro":
                return "{pin %s %s}" % (tcl_word(key[1]), key[2])
            source = new.driver[net][0]
            if source in new_registers:
                pass
            else:
                return "{pin %s %s}" % (tcl_word(release_registers[key[1]]), key[2])
        if net not in new_nets:
            new_nets[net] = f"eco1_net_{len(new_nets)}"
        return "{new %s}" % new_nets[net]

    lines = []
    cell_names = {}
    for cell in cone_cells:
        cell_names[cell] = f"eco1_cell_{len(cell_names)}"
    body = []
    for name in new_registers:
        master, pins = patched.cells[name]
        clock = pins.get("CLK")
        peers = sorted(release_registers[register_key(load)] for load, pin in new.loads[clock]
                       if pin == "CLK" and register_key(load) in release_registers)
        if not peers:
            sys.exit(f"FAIL eco diff: no release register shares the clock of {name}")
        connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()) if pin != "CLK")
        body.append(f"eco_register {tcl_word(name)} {master} {{{connections}}} {{{' '.join(tcl_word(p) for p in peers)}}}")
    for cell in cone_cells:
        master, pins = patched.cells[cell]
        connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items())
                               if pin in library[master]["inputs"] or net in new_nets
                               or any(load[0] in seen or load[0] in new_registers
                                      or (load[1] == "D" and register_key(load[0]) in {k[1] for k in changed})
                                      for load in new.loads[net]))
        body.append(f"eco_cell {cell_names[cell]} {master} {{{connections}}}")
    for instance, pin, net in roots:
        body.append(f"eco_reconnect {tcl_word(instance)} {pin} {reference(net)}")

    lines.append("# Generated by flow/eco1_diff.py from the release and patched netlists")
    lines += [f"eco_net {name}" for name in new_nets.values()]
    lines += body
    open(arguments.edit, "w").write("\n".join(lines) + "\n")

    summary = {
        "endpoints_compared": len(common),
        "patterns": arguments.rounds * width,
        "changed_registers": sorted(release_registers[key[1]] for key in changed),
        "new_registers": new_registers,
        "new_cells": len(cone_cells),
        "new_nets": len(new_nets),
        "release_cells": len(release.cells),
        "patched_cells": len(patched.cells),
    }
    json.dump(summary, open(arguments.summary, "w"), indent=1)
    print(f"eco diff: {len(common)} endpoints compared over {summary['patterns']} patterns")
    print(f"eco diff: {len(changed)} changed registers, {len(new_registers)} new registers, "
          f"{len(cone_cells)} cells and {len(new_nets)} nets to add")


def tcl_word(name):
    return "{" + name + "}"


if __name__ == "__main__":
    main()
