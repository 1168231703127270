#!/usr/bin/env python3
# ==============================================================================
# spare_ties.py : least-leakage tie state of the spare cells
# ==============================================================================

import argparse
import gzip
import itertools
import os
import re
import sys

SPARES = [
    # kind, master, count
    ("nand2", "NAND2x1", 2),
    ("nor2", "NOR2x1", 2),
    ("inv", "INVx1", 2),
    ("aoi21", "AOI21x1", 1),
    ("oai21", "OAI21x1", 1),
    ("xor2", "XOR2x1", 1),
    ("buf", "BUFx2", 1),
    ("flop", "SDFHx1", 2),
    ("tiehi", "TIEHIx1", 1),
    ("tielo", "TIELOx1", 1),
]
SUFFIX = "_ASAP7_75t_L"
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CLOCK_PIN = "CLK"
SCAN_ENABLE = "SE"


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

# Newlines are kept as tokens because a simple attribute may end at the line
# without a semicolon, as the area of the INVBUF cells does.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def open_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_text(text, name):
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if not start:
        return None
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.start():index + 1]
    raise ValueError("unterminated cell %s" % name)


def skip_lines(tokens, position):
    while tokens[position] == "\n":
        position += 1
    return position


def parse_group(tokens, position):
    """Parse 'type (args) { ... }' from tokens[position]; return (group, next)."""
    kind = tokens[position]
    position = skip_lines(tokens, position + 1)
    args = []
    if tokens[position] == "(":
        position += 1
        while tokens[position] != ")":
            if tokens[position] not in (",", "\n"):
                args.append(tokens[position].strip('"'))
            position += 1
        position = skip_lines(tokens, position + 1)
    group = {"type": kind, "args": args, "attrs": {}, "groups": []}
    if tokens[position] != "{":
        return group, position
    position = skip_lines(tokens, position + 1)
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            value = []
            position += 2
            while tokens[position] not in (";", "\n", "}"):
                value.append(tokens[position].strip('"'))
                position += 1
            group["attrs"][name] = " ".join(value)
        else:
            child, position = parse_group(tokens, position)
            group["groups"].append(child)
        if tokens[position] == ";":
            position += 1
        position = skip_lines(tokens, position)
    return group, position + 1


def parse_cell(text):
    tokens = TOKEN.findall(text.replace("\\\n", " "))
    group, _ = parse_group(tokens, 0)
    return group


# ------------------------------------------------------------------------------
# Boolean expressions
# ------------------------------------------------------------------------------

def evaluate(expression, values):
    """Evaluate a Liberty function or 'when' string for a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!()*&+|^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = not primary()
        elif token == "(":
            result = sum_term()
            if take() != ")":
                raise ValueError("unbalanced '%s'" % expression)
        elif token in ("0", "1"):
            result = token == "1"
        else:
            result = bool(values[token])
        while peek() == "'":
            take()
            result = not result
        return result

    def product():
        result = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            result = primary() and result
        return result

    def xor_term():
        result = product()
        while peek() == "^":
            take()
            result = result != product()
        return result

    def sum_term():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = xor_term() or result
        return result

    result = sum_term()
    if position != len(tokens):
        raise ValueError("trailing tokens in '%s'" % expression)
    return result


# ------------------------------------------------------------------------------
# Leakage per state
# ------------------------------------------------------------------------------

def state_leakage(cell, values):
    """Leakage (pW) summed over the supply pins for one full pin state."""
    total = 0.0
    matched = set()
    for group in cell["groups"]:
        if group["type"] != "leakage_power" or "when" not in group["attrs"]:
            continue
        if evaluate(group["attrs"]["when"], values):
            supply = group["attrs"].get("related_pg_pin", "")
            if supply in matched:
                raise ValueError("%s: two leakage states match %s" % (cell["args"][0], values))
            matched.add(supply)
            total += float(group["attrs"]["value"])
    if not matched:
        raise ValueError("%s: no leakage state matches %s" % (cell["args"][0], values))
    return total


def average_leakage(cell):
    if "cell_leakage_power" in cell["attrs"]:
        return float(cell["attrs"]["cell_leakage_power"])
    return sum(float(group["attrs"]["value"]) for group in cell["groups"]
               if group["type"] == "leakage_power" and "when" not in group["attrs"])


def pins(cell, direction):
    return [group for group in cell["groups"]
            if group["type"] == "pin" and group["attrs"].get("direction") == direction]


def tie_states(cell):
    """Yield (ties, leakage) for every assignment of the tied inputs."""
    inputs = [pin["args"][0] for pin in pins(cell, "input")]
    outputs = pins(cell, "output")
    flops = [group for group in cell["groups"] if group["type"] == "ff"]
    tied = [name for name in inputs if not (flops and name == CLOCK_PIN)]

    for bits in itertools.product((0, 1), repeat=len(tied)):
        values = dict(zip(tied, bits))
        if flops:
            # The clock toggles, so the leakage is the mean of its two levels,
            # with the flop holding the state it loads from its tied inputs.
            flop = flops[0]
            state, inverse = flop["args"][:2]
            stored = evaluate(flop["attrs"]["next_state"], values)
            leakages = []
            for clock in (0, 1):
                levels = dict(values, **{CLOCK_PIN: clock, state: stored, inverse: not stored})
                for output in outputs:
                    levels[output["args"][0]] = evaluate(output["attrs"]["function"], levels)
                leakages.append(state_leakage(cell, levels))
            leakage = sum(leakages) / len(leakages)
        else:
            levels = dict(values)
            for output in outputs:
                levels[output["args"][0]] = evaluate(output["attrs"]["function"], levels)
            leakage = state_leakage(cell, levels)
        yield values, leakage


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def library_files(lib_dir, corner):
    files = []
    for group in GROUPS:
        pattern = re.compile(r"asap7sc7p5t_%s_LVT_%s_nldm_\d+\.lib(\.gz)?$" % (group, corner))
        found = sorted(name for name in os.listdir(lib_dir) if pattern.match(name))
        if len(found) != 1:
            raise SystemExit("expected one %s %s Liberty file in %s, found %s" % (group, corner, lib_dir, found))
        files.append(os.path.join(lib_dir, found[0]))
    return files


def state_label(values):
    if not values:
        return "-"
    return " ".join("%s=%d" % (name, bit) for name, bit in values.items())


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="least-leakage tie state of the spare cells")
    parser.add_argument("--lib-dir", default=os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--corner", default="TT")
    arguments = parser.parse_args()

    files = library_files(arguments.lib_dir, arguments.corner)
    texts = [open_text(path) for path in files]
    for path, text in zip(files, texts):
        unit = re.search(r'leakage_power_unit\s*:\s*"?([^";\s]+)', text)
        if not unit or unit.group(1) != "1pW":
            raise SystemExit("%s: leakage unit %s, not 1pW" % (path, unit.group(1) if unit else "missing"))
    cells = {}
    for kind, master, count in SPARES:
        for text in texts:
            found = cell_text(text, master + SUFFIX)
            if found:
                cells[master] = parse_cell(found)
                break
        else:
            raise SystemExit("%s%s is in none of %s" % (master, SUFFIX, files))

    print("Liberty (%s, L flavour): %s" % (arguments.corner, " ".join(os.path.basename(path) for path in files)))
    print("Leakage in pW, summed over VDD and VSS; the flop with its clock toggling, as the mean of both clock levels.")
    print()
    header = "%-6s %-8s %5s  %-16s %9s %9s %9s %9s  %s" % (
        "kind", "master", "count", "least state", "least", "all low", "all high", "average", "tie choice")
    print(header)
    print("-" * len(header))

    totals = {"least": 0.0, "all low": 0.0, "all high": 0.0, "average": 0.0}
    scan_low = None
    for kind, master, count in SPARES:
        cell = cells[master]
        states = list(tie_states(cell))
        if any(values.get(SCAN_ENABLE) == 0 for values, leakage in states):
            scan_values, scan_leakage = min(
                ((values, leakage) for values, leakage in states if values[SCAN_ENABLE] == 0),
                key=lambda state: state[1])
            scan_low = (kind, master, count, scan_values, scan_leakage)
        average = average_leakage(cell)
        best_values, best = min(states, key=lambda state: (state[1], sorted(state[0].items())))
        low = next(leakage for values, leakage in states if not any(values.values()))
        high = next(leakage for values, leakage in states if all(values.values()))
        if not best_values:
            choice = "none (no inputs)"
        elif all(best_values.values()):
            choice = "all high"
        elif not any(best_values.values()):
            choice = "all low"
        else:
            choice = "mixed"
        print("%-6s %-8s %5d  %-16s %9.1f %9.1f %9.1f %9.1f  %s" % (
            kind, master, count, state_label(best_values), best, low, high, average, choice))
        totals["least"] += count * best
        totals["all low"] += count * low
        totals["all high"] += count * high
        totals["average"] += count * average

    print()
    print("Cluster of 10 gates, 2 flops and 2 ties (pW):")
    for name in ("least", "all low", "all high", "average"):
        print("  %-9s %10.1f" % (name, totals[name]))

    # A flop left in function mode is used by moving its D alone.
    if scan_low:
        kind, master, count, values, leakage = scan_low
        least = min(leakage for values, leakage in tie_states(cells[master]))
        print()
        print("%s with %s low: %s, %.1f pW, cluster %.1f pW" % (
            master, SCAN_ENABLE, state_label(values), leakage,
            totals["least"] + count * (leakage - least)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
