#!/usr/bin/env python3
# =============================================================================
# views_sdc_check.py : hand-off SDC stands alone and times alike
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

SLACK_TOLERANCE_PS = 1.0
SESSION_SCRIPT = "flow/views_sdc_timing.tcl"

# Anything that would tie the file to the sign-off installation or to a
# measurement that only the session that wrote it could make
FORBIDDEN = [
    (re.compile(r"^\s*source\b", re.M), "a source command"),
    (re.compile(r"/opt/"), "a path under /opt"),
    (re.compile(r"signoff/sdc\.tcl|/signoff\b"), "the sign-off helper"),
    (re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival"), "a helper procedure"),
    (re.compile(r"-reference_pin"), "a reference pin in place of a number"),
    (re.compile(r"clock_tree_built|info exists"), "a condition on the session"),
]


def fail(message):
    print(f"FAIL views SDC: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Stand-alone text
# -----------------------------------------------------------------------------

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def scan_text(path):
    text = read_text(path)
    findings = []
    first = text.splitlines()[0] if text else ""
    if not first.startswith("# Written by "):
        findings.append("the first line does not say how the file was written")
    for pattern, what in FORBIDDEN:
        match = pattern.search(text)
        if match:
            line = text.count("\n", 0, match.start()) + 1
            findings.append(f"{what} on line {line}")
    if "create_clock" not in text:
        findings.append("no clock")
    return findings


# -----------------------------------------------------------------------------
# Timing sessions
# -----------------------------------------------------------------------------

def session(sdc, report, args):
    env = dict(os.environ, PLATFORM_DIR=args.platform, VIEW_CORNER=args.corner,
               CHECK_NETLIST=args.netlist, CHECK_SPEF=args.spef,
               CHECK_SDC=os.path.abspath(sdc), CHECK_REPORT=report)
    log = open(report + ".log", "w")
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads), SESSION_SCRIPT]
    return subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT), log


def read_report(path):
    clocks, slacks = {}, {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if fields[0] == "clock":
            clocks[fields[1]] = fields[2:]
        else:
            slacks[(fields[0], fields[1])] = float(fields[2])
    if not clocks or ("max", "all") not in slacks:
        fail(f"{path} holds no clock or no worst setup slack")
    return clocks, slacks


def run_sessions(jobs, args):
    started = []
    for sdc, report in jobs:
        if os.path.exists(report):
            os.remove(report)
        started.append((report,) + session(sdc, report, args))
    failed = []
    for report, process, log in started:
        process.wait()
        log.close()
        if process.returncode != 0 or not os.path.exists(report):
            failed.append(f"the timing session for {report} ended with exit {process.returncode}, see {report}.log")
    for message in failed:
        print(f"FAIL views SDC: {message}")
    if failed:
        sys.exit(1)


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("written", help="stand-alone SDC to check")
    parser.add_argument("original", help="project SDC of the same mode")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True, help="folder for the session reports")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--reuse-original", action="store_true",
                        help="take the original SDC's report from an earlier run of the same layout")
    args = parser.parse_args()

    for path in (args.written, args.original, args.netlist, args.spef, SESSION_SCRIPT):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    args.netlist = os.path.abspath(args.netlist)
    args.spef = os.path.abspath(args.spef)
    os.makedirs(args.out, exist_ok=True)

    name = os.path.basename(args.written)
    original_report = os.path.abspath(os.path.join(args.out, "original." + os.path.basename(args.original) + ".timing"))
    written_report = os.path.abspath(os.path.join(args.out, "written." + name + ".timing"))

    print(f"views SDC check: {os.path.relpath(args.written)} against {args.original}, corner {args.corner}")
    print(f"  netlist {os.path.relpath(args.netlist)}")
    print(f"  SPEF    {os.path.relpath(args.spef)}")

    findings = [f"stands alone: {finding}" for finding in scan_text(args.written)]
    print(f"  stands alone: {'no' if findings else 'yes'}"
          " (no source, no /opt, no helper, no reference pin, no condition)")
    for finding in findings:
        print(f"    {finding}")

    # Each SDC has a session of its own, since the helper replaces timer commands
    jobs = [(args.written, written_report)]
    fresh = os.path.exists(original_report) and os.path.getmtime(original_report) > max(
        os.path.getmtime(path) for path in (args.original, args.netlist, args.spef, SESSION_SCRIPT))
    if not (args.reuse_original and fresh):
        jobs.append((args.original, original_report))
    run_sessions(jobs, args)
    original_clocks, original_slacks = read_report(original_report)
    written_clocks, written_slacks = read_report(written_report)

    # Clocks
    print()
    print(f"  {'clock':<10} {'original':<56} {'written':<56} verdict")
    for clock in sorted(set(original_clocks) | set(written_clocks)):
        before = " ".join(original_clocks.get(clock, ["missing"]))
        after = " ".join(written_clocks.get(clock, ["missing"]))
        same = clock in original_clocks and original_clocks.get(clock) == written_clocks.get(clock)
        if not same:
            findings.append(f"clock {clock} differs: {before} against {after}")
        print(f"  {clock:<10} {before:<56} {after:<56} {'pass' if same else 'FAIL'}")

    # Setup is judged, hold is shown
    print()
    print(f"  {'check':<6} {'group':<10} {'original (ps)':>14} {'written (ps)':>14} {'difference':>11}  verdict")
    for key in sorted(set(original_slacks) | set(written_slacks)):
        check, group = key
        before = original_slacks.get(key)
        after = written_slacks.get(key)
        if before is None or after is None:
            verdict = "FAIL" if check == "max" else "-"
            if check == "max":
                findings.append(f"setup slack of {group} found in one session only")
            print(f"  {check:<6} {group:<10} {str(before):>14} {str(after):>14} {'':>11}  {verdict}")
            continue
        difference = round(after - before, 3) + 0.0
        judged = check == "max"
        passed = abs(difference) <= SLACK_TOLERANCE_PS
        verdict = ("pass" if passed else "FAIL") if judged else "shown"
        if judged and not passed:
            findings.append(f"worst setup slack of {group} moved by {difference:.3f} ps")
        print(f"  {check:<6} {group:<10} {before:>14.3f} {after:>14.3f} {difference:>11.3f}  {verdict}")

    print()
    for finding in findings:
        print(f"FAIL views SDC: {finding}")
    if findings:
        print(f"VIEWS SDC CHECK FAIL: {name}")
        sys.exit(1)
    print(f"VIEWS SDC CHECK PASS: {name}")


if __name__ == "__main__":
    main()
