#!/usr/bin/env python3
# =============================================================================
# crossing_late.py : the bench with the pclk reset crossing one cycle late
# =============================================================================
#
# The pclk reset reaches clk_core through a two-flop synchronizer, which in
# silicon may take the rise one clk_core cycle later than a zero-delay
# simulation does. The kept events of the pclk reset repair are held in two
# slots; in the zero-delay bench an acknowledge and the reset never cross a
# cycle apart, so the older slot is never restored (design review R-8).
#
# prepare copies a level's RTL and gives the synchronizer u_pclk_reset_core a
# third stage, which moves the reset's arrival in clk_core one cycle later
# and nothing else. It writes one file list for each bench test, each run
# in a folder of its own. With --damage the older slot is also left out of
# the restore, which must fail event_chain. judge reads the runs.

import argparse
import glob
import os
import re
import shutil
import sys

MACRO_MODELS = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeram_256x64.v",
                "tb/macros/fakeregfile_64x64.v"]
BENCH_FILES = ["axi_memory.sv", "apb_master.sv", "emulator_model.sv", "pandanus_rpi_tb.sv"]

LATE_FILE = "pandanus_rpi.sv"
LATE_OLD = "sync_cell #(.STAGES(2), .RESET_VALUE(1'b1)) u_pclk_reset_core ("
LATE_NEW = "sync_cell #(.STAGES(3), .RESET_VALUE(1'b1)) u_pclk_reset_core ("

DAMAGE_FILE = "core_control.sv"
DAMAGE_OLD = " | (older_kept ? older_bits : 7'd0)"

SUMMARY = re.compile(r"^\s*[\d.]+ ns (\S+): (\d+) checks, (\d+) failed, (\d+) port rule, "
                     r"(\d+) APB, (\d+) AXI, (\d+) emulator errors$")


def fail(message):
    print(f"FAIL crossing late: {message}")
    sys.exit(1)


def need(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")


def replace_once(path, old, new):
    text = open(path).read()
    count = text.count(old)
    if count != 1:
        fail(f"'{old.strip()}' occurs {count} times in {path}, not once")
    open(path, "w").write(text.replace(old, new))


# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

def prepare(arguments):
    need(arguments.cells, "cell models")
    for path in MACRO_MODELS:
        need(path, "file")
    bench = [os.path.join(arguments.source, "tb", name) for name in BENCH_FILES]
    for path in bench:
        need(path, "bench file")
    source_rtl = os.path.join(arguments.source, "rtl")
    if not glob.glob(os.path.join(source_rtl, "*.sv")):
        fail(f"no RTL in {source_rtl}/")

    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    rtl = os.path.join(arguments.out, "rtl")
    shutil.copytree(source_rtl, rtl)
    replace_once(os.path.join(rtl, LATE_FILE), LATE_OLD, LATE_NEW)
    print(f"u_pclk_reset_core has three stages in {rtl}")
    if arguments.damage:
        replace_once(os.path.join(rtl, DAMAGE_FILE), DAMAGE_OLD, "")
        print(f"The older slot is left out of the restore in {os.path.join(rtl, DAMAGE_FILE)}")

    # The top level goes after the units, as in the sign-off bench
    design = sorted(path for path in glob.glob(os.path.join(rtl, "*.sv"))
                    if os.path.basename(path) != LATE_FILE)
    design.append(os.path.join(rtl, LATE_FILE))
    for test in arguments.tests:
        folder = os.path.join(arguments.out, test)
        os.makedirs(folder)
        with open(os.path.join(folder, "files.f"), "w") as files:
            for path in [arguments.cells] + MACRO_MODELS + design + bench:
                files.write(path + "\n")
            files.write(f"+test={test}\n")


def judge(arguments):
    results = {}
    for test in arguments.tests:
        folder = os.path.join(arguments.out, test)
        for name in ("sim.status", "sim.log"):
            need(os.path.join(folder, name), f"{test} output")
        status = open(os.path.join(folder, "sim.status")).read().strip()
        lines = open(os.path.join(folder, "sim.log")).read().splitlines()
        summaries = [match for match in map(SUMMARY.match, lines) if match]
        verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
        if len(summaries) != 1 or len(verdicts) != 1:
            fail(f"{test}: {len(summaries)} summary lines and {len(verdicts)} verdicts in its log, not one each")
        summary = summaries[0]
        if summary.group(1) != test:
            fail(f"{test}: the log's summary names test {summary.group(1)}")
        checks = int(summary.group(2))
        errors = sum(int(summary.group(index)) for index in range(3, 8))
        if checks == 0:
            fail(f"{test}: no check ran")
        passed = status == "0" and verdicts[0] == "BENCH PASS" and errors == 0
        if verdicts[0] == "BENCH PASS" and errors != 0:
            fail(f"{test}: BENCH PASS with {errors} errors counted")
        results[test] = (passed, checks, errors)
        print(f"{test}: {checks} checks, {errors} failed or errors, simulator exit {status}: "
              f"{'passed' if passed else 'FAILED'}")

    if arguments.expect_fail:
        if arguments.expect_fail not in results:
            fail(f"the test {arguments.expect_fail} that must fail was not run")
        if results[arguments.expect_fail][0]:
            fail(f"{arguments.expect_fail} passed on the damaged RTL")
        print(f"PASS crossing late fault: {arguments.expect_fail} fails on the damaged RTL "
              f"({results[arguments.expect_fail][2]} of {results[arguments.expect_fail][1]} checks)")
        return
    missed = [test for test, (passed, _, _) in results.items() if not passed]
    if missed:
        fail(f"{len(missed)} of {len(results)} tests failed: {', '.join(missed)}")
    total = sum(checks for _, checks, _ in results.values())
    print(f"PASS crossing late: {len(results)} of {len(results)} tests, {total} checks, "
          f"with the pclk reset reaching clk_core one cycle late")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("cells")
    step.add_argument("source", help="a level's patched tree, with rtl/ and tb/")
    step.add_argument("out")
    step.add_argument("tests", nargs="+")
    step.add_argument("--damage", action="store_true")
    step = steps.add_parser("judge")
    step.add_argument("out")
    step.add_argument("tests", nargs="+")
    step.add_argument("--expect-fail")
    arguments = parser.parse_args()
    {"prepare": prepare, "judge": judge}[arguments.step](arguments)


if __name__ == "__main__":
    main()
