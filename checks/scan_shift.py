#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : scan shift check inputs, damage and verdict
# =============================================================================

import argparse
import os
import re
import sys
from collections import Counter

CHAINS = 16
MACRO_MODELS = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeram_256x64.v",
                "tb/macros/fakeregfile_64x64.v"]
BENCH = "checks/scan_shift_tb.sv"

# Two flops of one chain whose scan inputs the damaged netlist swaps
DAMAGED_CHAIN = 3
DAMAGED_POSITIONS = (100, 200)


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def need(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")


# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------

# Each line holds chain, position, polarity and flop name, in shift order.
def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4:
            fail(f"{path}:{number}: unreadable line")
        chain, position = int(fields[0]), int(fields[1])
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        flops.append(fields[3].replace("\\", ""))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def scan_flops(netlist):
    text = open(netlist).read()
    return Counter(re.findall(r"^\s*(SDFHx\d+)_ASAP7_75t_\w+\s", text, re.M)), text


# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

def prepare(arguments):
    need(arguments.netlist, "netlist")
    need(arguments.chains, "chain report")
    need(arguments.cells, "cell models")
    for path in MACRO_MODELS + [BENCH]:
        need(path, "file")

    chains = read_chains(arguments.chains)
    listed = sum(len(flops) for flops in chains.values())
    counts, text = scan_flops(arguments.netlist)
    flops = sum(counts.values())

    # Unused spare flops are on no chain, so they are left out of the count.
    # A spare flop that a fix spliced into a chain is counted as listed.
    if arguments.spare_flops:
        names = re.findall(r"^\s*SDFHx\d+_ASAP7_75t_\w+\s+\\?(\S+)\s+\(", text, re.M)
        chained = {name.replace("\\", "") for flops in chains.values() for name in flops}
        spares = [name for name in names
                  if re.fullmatch(arguments.spare_flops, name) and name.replace("\\", "") not in chained]
        print(f"scan shift: {len(spares)} spare flops off the chains")
        flops -= len(spares)
    if flops != listed:
        fail(f"{arguments.netlist} has {flops} scan flops and "
             f"{arguments.chains} chains {listed}")

    os.makedirs(arguments.out, exist_ok=True)
    for stale in ("sim.log", "sim.status"):
        if os.path.exists(os.path.join(arguments.out, stale)):
            os.remove(os.path.join(arguments.out, stale))
    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        for path in [arguments.cells] + MACRO_MODELS + [arguments.netlist, BENCH]:
            files.write(path + "\n")
        for chain in range(CHAINS):
            files.write(f"+chain_length_{chain}={len(chains[chain])}\n")


def damage(arguments):
    need(arguments.netlist, "netlist")
    need(arguments.chains, "chain report")
    chains = read_chains(arguments.chains)
    _, text = scan_flops(arguments.netlist)

    spans = []
    for position in DAMAGED_POSITIONS:
        name = chains[DAMAGED_CHAIN][position]
        header = re.search(r"^\s*SDFHx\d+_\w+\s+\\?" + re.escape(name) + r"\s+\(", text, re.M)
        if not header:
            fail(f"flop {name} not found in {arguments.netlist}")
        end = text.index(");", header.end())
        connection = re.compile(r"\.SI\(([^()]*)\)").search(text, header.end(), end)
        if not connection:
            fail(f"flop {name} has no SI connection")
        spans.append(connection.span(1))

    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first = text[first_start:first_end]
    second = text[second_start:second_end]
    damaged = (text[:first_start] + second + text[first_end:second_start] + first + text[second_end:])

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as output:
        output.write(damaged)
    print(f"Swapped the SI nets of chain {DAMAGED_CHAIN} positions "
          f"{DAMAGED_POSITIONS[0]} and {DAMAGED_POSITIONS[1]} ({first}, {second})")


def judge(arguments):
    log_path = os.path.join(arguments.run, "sim.log")
    status_path = os.path.join(arguments.run, "sim.status")
    if not os.path.isfile(status_path) or not os.path.isfile(log_path):
        fail(f"the simulator left no log or status in {arguments.run}")

    status = open(status_path).read().strip()
    lines = open(log_path, errors="replace").read().splitlines()
    findings = [line for line in lines if line.startswith("scan shift: ")]
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL) scan shift:", line)]
    verdict = verdicts[-1] if verdicts else f"FAIL scan shift: no verdict, simulator exit {status}, see {log_path}"

    if arguments.expect_fail is not None:
        if status == "0" or not verdict.startswith("FAIL"):
            print(f"FAIL scan shift fault: the check passed a damaged netlist, see {log_path}")
            sys.exit(1)
        if not any(arguments.expect_fail in line for line in findings):
            print(f"FAIL scan shift fault: no finding on '{arguments.expect_fail}', see {log_path}")
            sys.exit(1)
        for line in findings:
            print(line)
        print("PASS scan shift fault: the check fails on the damaged netlist")
        return

    for line in findings[:20]:
        print(line)
    if status != "0" and verdict.startswith("PASS"):
        verdict = f"FAIL scan shift: simulator exit {status}, see {log_path}"
    print(verdict)
    if not verdict.startswith("PASS"):
        sys.exit(1)


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)

step = steps.add_parser("prepare")
step.add_argument("netlist")
step.add_argument("chains")
step.add_argument("cells")
step.add_argument("out")
step.add_argument("--spare-flops", metavar="REGEX", help="names of spare flops, which are on no chain")
step.set_defaults(action=prepare)

step = steps.add_parser("damage")
step.add_argument("netlist")
step.add_argument("chains")
step.add_argument("out")
step.set_defaults(action=damage)

step = steps.add_parser("judge")
step.add_argument("run")
step.add_argument("--expect-fail", metavar="TEXT")
step.set_defaults(action=judge)

arguments = parser.parse_args()
arguments.action(arguments)
