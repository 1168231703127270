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
CHECK_NAMES = {"max": "setup", "min": "hold"}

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
               CHECK_SDC=os.path.abspath(sdc), CHECK_REPORT=report,
               CHECK_PORTS="1" if args.ports else "0")
    log = open(report + ".log", "w")
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads), SESSION_SCRIPT]
    return subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT), log


def read_report(path, ports_wanted=False):
    clocks, slacks, ports = {}, {}, {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if fields[0] == "clock":
            clocks[fields[1]] = fields[2:]
        elif fields[0] == "port":
            ports[(fields[1], fields[2], fields[3])] = float(fields[4])
        else:
            slacks[(fields[0], fields[1])] = float(fields[2])
    if not clocks or ("max", "all") not in slacks:
        fail(f"{path} holds no clock or no worst setup slack")
    if ports_wanted and not ports:
        fail(f"{path} holds no port slack")
    return clocks, slacks, ports


def holds_ports(path):
    with open(path) as handle:
        return any(line.startswith("port ") for line in handle)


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

def moved(before, after):
    if before == after:
        return 0.0
    return round(after - before, 3) + 0.0


def compare_ports(original, written, judged, findings):
    print()
    print(f"  {'check':<6} {'ports':<7} {'count':>6} {'worst original':>15} {'worst written':>14}"
          f" {'moved':>6} {'largest move':>13}  {'at port':<28} verdict")
    for check in ("max", "min"):
        for direction in ("input", "output"):
            keys = sorted(key for key in set(original) | set(written) if key[:2] == (check, direction))
            if not keys:
                continue
            missing = [key[2] for key in keys if key not in original or key not in written]
            shared = [key for key in keys if key in original and key in written]
            moves = sorted(((abs(moved(original[key], written[key])), moved(original[key], written[key]), key[2])
                            for key in shared), reverse=True)
            beyond = [move for move in moves if move[0] > SLACK_TOLERANCE_PS]
            largest, signed, port = moves[0] if moves and moves[0][0] > 0 else (0.0, 0.0, "-")
            worst_before = min((original[key] for key in shared), default=float("inf"))
            worst_after = min((written[key] for key in shared), default=float("inf"))
            is_judged = CHECK_NAMES[check] in judged
            passed = not beyond and not missing
            verdict = ("pass" if passed else "FAIL") if is_judged else "shown"
            if is_judged and missing:
                findings.append(f"{CHECK_NAMES[check]} slack of {len(missing)} {direction} ports found in one"
                                f" session only, such as {missing[0]}")
            if is_judged and beyond:
                findings.append(f"{CHECK_NAMES[check]} slack of {len(beyond)} {direction} ports moved,"
                                f" by up to {signed:.3f} ps at {port}")
            print(f"  {check:<6} {direction + 's':<7} {len(keys):>6} {worst_before:>15.3f} {worst_after:>14.3f}"
                  f" {len(beyond):>6} {signed:>13.3f}  {port:<28} {verdict}")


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
    parser.add_argument("--judge", nargs="+", choices=("setup", "hold"), default=["setup"],
                        help="checks whose slack must agree; the others are shown")
    parser.add_argument("--ports", action="store_true",
                        help="compare the worst slack through every port as well")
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
    original_report = os.path.abspath(os.path.join(
        args.out, f"original.{os.path.basename(args.original)}.{args.corner}.timing"))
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
    if fresh and args.ports:
        fresh = holds_ports(original_report)
    if not (args.reuse_original and fresh):
        jobs.append((args.original, original_report))
    run_sessions(jobs, args)
    original_clocks, original_slacks, original_ports = read_report(original_report, args.ports)
    written_clocks, written_slacks, written_ports = read_report(written_report, args.ports)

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

    # Worst slack by group, judged for the checks asked for and shown for the others
    print()
    print(f"  {'check':<6} {'group':<10} {'original (ps)':>14} {'written (ps)':>14} {'difference':>11}  verdict")
    for key in sorted(set(original_slacks) | set(written_slacks)):
        check, group = key
        judged = CHECK_NAMES[check] in args.judge
        before = original_slacks.get(key)
        after = written_slacks.get(key)
        if before is None or after is None:
            verdict = "FAIL" if judged else "-"
            if judged:
                findings.append(f"{CHECK_NAMES[check]} slack of {group} found in one session only")
            print(f"  {check:<6} {group:<10} {str(before):>14} {str(after):>14} {'':>11}  {verdict}")
            continue
        difference = moved(before, after)
        passed = abs(difference) <= SLACK_TOLERANCE_PS
        verdict = ("pass" if passed else "FAIL") if judged else "shown"
        if judged and not passed:
            findings.append(f"worst {CHECK_NAMES[check]} slack of {group} moved by {difference:.3f} ps")
        print(f"  {check:<6} {group:<10} {before:>14.3f} {after:>14.3f} {difference:>11.3f}  {verdict}")

    if args.ports:
        compare_ports(original_ports, written_ports, args.judge, findings)

    print()
    for finding in findings:
        print(f"FAIL views SDC: {finding}")
    if findings:
        print(f"VIEWS SDC CHECK FAIL: {name}")
        sys.exit(1)
    print(f"VIEWS SDC CHECK PASS: {name}")


if __name__ == "__main__":
    main()
