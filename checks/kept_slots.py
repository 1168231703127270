#!/usr/bin/env python3
# =============================================================================
# kept_slots.py : inputs and verdict of the kept-slot bench of core_control
# =============================================================================
#
# prepare copies core_control and its synchronizer from a level's RTL and
# writes the file list of checks/kept_slots_tb.sv. With --damage the older
# slot takes the recent bits merged into its own at each acknowledge, so it
# keeps an event beyond its window; the bench must fail on that copy. judge
# reads the run's log.

import argparse
import os
import re
import shutil
import sys

BENCH = "checks/kept_slots_tb.sv"
UNITS = ["sync_cell.sv", "core_control.sv"]

DAMAGE_FILE = "core_control.sv"
DAMAGE_OLD = "      older_bits   <= recent_bits;\n"
DAMAGE_NEW = "      older_bits   <= older_bits | recent_bits;\n"

SUMMARY = re.compile(r"^kept slots: (\d+) trials, (\d+) checks, (\d+) failed$")


def fail(message):
    print(f"FAIL kept slots: {message}")
    sys.exit(1)


def prepare(arguments):
    if not os.path.isfile(BENCH):
        fail(f"no bench {BENCH}")
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    rtl = os.path.join(arguments.out, "rtl")
    os.makedirs(rtl)
    for name in UNITS:
        source = os.path.join(arguments.rtl, name)
        if not os.path.isfile(source):
            fail(f"no {source}")
        shutil.copy(source, rtl)
    if arguments.damage:
        path = os.path.join(rtl, DAMAGE_FILE)
        text = open(path).read()
        if text.count(DAMAGE_OLD) != 1:
            fail(f"the line to change occurs {text.count(DAMAGE_OLD)} times in {path}, not once")
        open(path, "w").write(text.replace(DAMAGE_OLD, DAMAGE_NEW))
        print(f"The older slot merges the recent bits into its own in {path}")
    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        for name in UNITS:
            files.write(os.path.join(rtl, name) + "\n")
        files.write(BENCH + "\n")


def judge(arguments):
    for name in ("sim.status", "sim.log"):
        if not os.path.isfile(os.path.join(arguments.out, name)):
            fail(f"no {name} in {arguments.out}")
    status = open(os.path.join(arguments.out, "sim.status")).read().strip()
    lines = [line.strip() for line in open(os.path.join(arguments.out, "sim.log"))]
    summaries = [match for match in map(SUMMARY.match, lines) if match]
    verdicts = [line for line in lines if line in ("KEPT SLOTS PASS", "KEPT SLOTS FAIL")]
    if len(summaries) != 1 or len(verdicts) != 1:
        fail(f"{len(summaries)} summary lines and {len(verdicts)} verdicts in the log, not one each")
    trials, checks, failed = (int(value) for value in summaries[0].groups())
    if trials == 0 or checks == 0:
        fail("no trial ran")
    passed = status == "0" and verdicts[0] == "KEPT SLOTS PASS" and failed == 0
    if verdicts[0] == "KEPT SLOTS PASS" and failed != 0:
        fail(f"KEPT SLOTS PASS with {failed} failed checks")
    for line in lines:
        if line.endswith("FAILED"):
            print(line)
            break
    if arguments.expect_fail:
        if passed:
            fail("the bench passed on the damaged copy")
        print(f"PASS kept slots fault: {failed} of {checks} checks fail on the damaged copy")
        return
    if not passed:
        fail(f"{failed} of {checks} checks failed over {trials} trials, simulator exit {status}")
    print(f"PASS kept slots: {trials} trials, {checks} checks")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("rtl", help="a level's RTL folder")
    step.add_argument("out")
    step.add_argument("--damage", action="store_true")
    step = steps.add_parser("judge")
    step.add_argument("out")
    step.add_argument("--expect-fail", action="store_true")
    arguments = parser.parse_args()
    {"prepare": prepare, "judge": judge}[arguments.step](arguments)


if __name__ == "__main__":
    main()
