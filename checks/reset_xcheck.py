#!/usr/bin/env python3
# =============================================================================
# reset_xcheck.py : reset X check inputs, damage and verdict
# =============================================================================

import argparse
import glob
import os
import re
import shutil
import sys

MACRO_MODELS = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeram_256x64.v",
                "tb/macros/fakeregfile_64x64.v"]
BENCH = "checks/reset_xcheck_tb.sv"

# The damaged copy leaves inj_valid without its clk_emu reset.
DAMAGED_FILE = "rtl/injection_port.sv"
DAMAGED_LINE = "      inj_valid     <= 1'b0;\n"


def fail(message):
    print(f"FAIL reset x: {message}")
    sys.exit(1)


def need(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")


def design_files(folder="rtl"):
    files = sorted(glob.glob(os.path.join(folder, "*.sv")))
    if not files:
        fail(f"no RTL in {folder}/")
    return files


# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

def prepare(arguments):
    need(arguments.cells, "cell models")
    for path in MACRO_MODELS + [BENCH]:
        need(path, "file")
    if arguments.netlist:
        need(arguments.netlist, "netlist")
        design = [arguments.netlist]
    elif arguments.rtl:
        design = design_files(arguments.rtl)
    else:
        design = design_files()

    os.makedirs(arguments.out, exist_ok=True)
    for stale in ("sim.log", "sim.status"):
        if os.path.exists(os.path.join(arguments.out, stale)):
            os.remove(os.path.join(arguments.out, stale))
    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        for path in [arguments.cells] + MACRO_MODELS + design + [BENCH]:
            files.write(path + "\n")


def damage(arguments):
    files = design_files(arguments.source)
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    for path in files:
        shutil.copy(path, arguments.out)

    target = os.path.join(arguments.out, os.path.basename(DAMAGED_FILE))
    lines = open(target).readlines()
    if lines.count(DAMAGED_LINE) != 1:
        fail(f"the line to remove occurs {lines.count(DAMAGED_LINE)} times in {DAMAGED_FILE}")
    lines.remove(DAMAGED_LINE)
    open(target, "w").writelines(lines)
    print(f"Removed the reset of inj_valid in a copy of {os.path.join(arguments.source, os.path.basename(DAMAGED_FILE))}")


def judge(arguments):
    log_path = os.path.join(arguments.run, "sim.log")
    status_path = os.path.join(arguments.run, "sim.status")
    if not os.path.isfile(status_path) or not os.path.isfile(log_path):
        fail(f"the simulator left no log or status in {arguments.run}")

    status = open(status_path).read().strip()
    lines = open(log_path, errors="replace").read().splitlines()
    findings = [line for line in lines if line.startswith("reset x: ")]
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL) reset x:", line)]
    verdict = verdicts[-1] if verdicts else f"FAIL reset x: no verdict, simulator exit {status}, see {log_path}"

    if arguments.expect_fail is not None:
        if status == "0" or not verdict.startswith("FAIL"):
            print(f"FAIL reset x fault: the check passed a damaged design, see {log_path}")
            sys.exit(1)
        if not any(arguments.expect_fail in line for line in findings):
            print(f"FAIL reset x fault: no finding on '{arguments.expect_fail}', see {log_path}")
            sys.exit(1)
        for line in findings[:10]:
            print(line)
        print("PASS reset x fault: the check fails on the damaged design")
        return

    for line in findings[:20]:
        print(line)
    if status != "0" and verdict.startswith("PASS"):
        verdict = f"FAIL reset x: simulator exit {status}, see {log_path}"
    print(verdict)
    if not verdict.startswith("PASS"):
        sys.exit(1)


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)

step = steps.add_parser("prepare")
step.add_argument("cells")
step.add_argument("out")
source = step.add_mutually_exclusive_group()
source.add_argument("--netlist", help="gate netlist instead of the RTL")
source.add_argument("--rtl", help="folder holding a copy of the RTL")
step.set_defaults(action=prepare)

step = steps.add_parser("damage")
step.add_argument("out")
step.add_argument("--source", default="rtl", help="folder of the RTL to copy")
step.set_defaults(action=damage)

step = steps.add_parser("judge")
step.add_argument("run")
step.add_argument("--expect-fail", metavar="TEXT")
step.set_defaults(action=judge)

arguments = parser.parse_args()
arguments.action(arguments)
