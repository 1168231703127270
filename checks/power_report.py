#!/usr/bin/env python3
# =============================================================================
# power_report.py : idle and full-load power reports from sign-off
# =============================================================================

import argparse
import csv
import glob
import json
import os
import re
import sys
import tomllib

IDLE_LIMIT_PCT = 15.0
SUM_TOLERANCE  = 0.001
GENERATOR      = "checks/power_report.py"


class Unusable(Exception):
    pass


def need(value, what, where):
    if value is None:
        raise Unusable(f"{where}: no {what}")
    return value


def read_text(path, size=-1):
    try:
        with open(path) as handle:
            return handle.read(size)
    except OSError as error:
        raise Unusable(f"cannot read {path}: {error.strerror}")


def search(pattern, text, what, where):
    match = re.search(pattern, text, re.MULTILINE)
    return need(match, what, where)


def close(left, right):
    return abs(left - right) <= SUM_TOLERANCE * max(abs(left), abs(right), 1.0)


# -----------------------------------------------------------------------------
# One sign-off power run
# -----------------------------------------------------------------------------

FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "workload_ns")


def read_run(folder, macro_estimates):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise Unusable(f"{path}: not JSON ({error})")

    check = need(report.get("checks", {}).get("power"), "power check", path)
    if check.get("status") != "pass":
        raise Unusable(f"{path}: the power check is {check.get('status')}, not pass")
    items = {item["name"]: item["text"] for item in check.get("items", [])}
    figures = report.get("figures", {})
    run = {"folder": folder}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            raise Unusable(f"{path}: no figure {name}")
        run[name] = float(value)

    # Workload, mode and corner
    total = need(items.get("total"), "total item", path)
    words = search(r"on the run (\S+), mode (\S+), corner (\S+)$", total, "run, mode and corner", path)
    run["test"], run["mode"], run["corner"] = words.groups()
    annotated = need(items.get("annotated"), "annotated item", path)
    run["annotated"] = search(r"^([\d.]+ %).*of (\d+) pins", annotated, "annotated share", path).groups()
    run["clocks"] = []
    for name, text in items.items():
        if name.startswith("period/"):
            period = search(r"runs \S+ at ([\d.]+) ns", text, f"period of {name[7:]}", path).group(1)
            run["clocks"].append((name[7:], period))
    if not run["clocks"]:
        raise Unusable(f"{path}: no clock periods")

    # Layout
    layouts = [(name, digest) for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
    if len(layouts) != 1:
        raise Unusable(f"{path}: {len(layouts)} DEF inputs, one expected")
    run["def"], run["def_sha"] = layouts[0]
    netlist = os.path.join(folder, "layout", "final.v")
    if not os.path.isfile(netlist):
        raise Unusable(f"no netlist {netlist}")

    # Bench test of the activity
    command_path = os.path.join(folder, "activity", "run.log.cmd")
    command = read_text(command_path)
    run["bench_test"] = search(r"\+test=(\S+)", command, "bench test", command_path).group(1)
    if not os.path.isfile(os.path.join(folder, "activity", "flat.sv")):
        raise Unusable(f"{folder}/activity: no flattened netlist, so the activity is not the netlist's")

    # Parasitics
    script_path = os.path.join(folder, "power", "power.tcl")
    script = read_text(script_path)
    spef = search(r'^set ::so::spef "(.*)"$', script, "parasitics file", script_path).group(1)
    if not spef:
        raise Unusable(f"{script_path}: the power run read no parasitics")
    header = read_text(spef, 2000)
    program = search(r'^\*PROGRAM "(.*)"', header, "SPEF program", spef).group(1)
    version = search(r'^\*VERSION "(.*)"', header, "SPEF version", spef).group(1)
    extraction = sorted(glob.glob(os.path.join(os.path.dirname(spef), "*.tcl")))
    if not extraction:
        raise Unusable(f"{os.path.dirname(spef)}: no extraction script")
    rules = search(r'^set ::so::rules "(.*)"$', read_text(extraction[0]), "extraction rules", extraction[0])
    run["parasitics"] = (os.path.basename(spef), f"{program} {version}", os.path.basename(rules.group(1)))

    # Standard cells
    run["cells_mw"] = run["power_mw"] - run["macro_power_mw"] - run["pad_power_mw"]
    parts = run["clock_power_mw"] + run["sequential_power_mw"] + run["combinational_power_mw"]
    if not close(parts, run["cells_mw"]):
        raise Unusable(f"{path}: clock, sequential and combinational power add up to {parts:.3f} mW, "
                       f"not the {run['cells_mw']:.3f} mW of the standard cells")

    # Macros
    table_path = os.path.join(folder, "power", "instances.tsv")
    liberty = {name: [0, 0.0] for name in macro_estimates}
    try:
        with open(table_path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["cell"] in liberty:
                    liberty[row["cell"]][0] += 1
                    liberty[row["cell"]][1] += 1000.0 * float(row["total_w"])
    except (OSError, KeyError, ValueError) as error:
        raise Unusable(f"cannot read instance power from {table_path}: {error}")
    run["macros"] = []
    for name, (count, liberty_mw) in liberty.items():
        if count == 0:
            raise Unusable(f"{table_path}: no instance of {name}")
        run["macros"].append((name, count, count * macro_estimates[name], liberty_mw))
    macro_sum = sum(estimate + liberty_mw for _, _, estimate, liberty_mw in run["macros"])
    if not close(macro_sum, run["macro_power_mw"]):
        raise Unusable(f"{path}: macro estimates and Liberty power add up to {macro_sum:.3f} mW, "
                       f"not the {run['macro_power_mw']:.3f} mW of the run")
    return run


def read_estimates(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unusable(f"cannot read {path}: {error}")
    estimates = limits.get("power", {}).get("macro_mw")
    if not estimates:
        raise Unusable(f"{path}: no power.macro_mw estimates")
    return {name: float(value) for name, value in estimates.items()}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def write_report(path, title, run, full, idle, layout):
    name = os.path.basename(path)
    share = 100.0 * idle["cells_mw"] / full["cells_mw"]
    verdict = "pass" if share <= IDLE_LIMIT_PCT else "FAIL"
    spef, extractor, rules = run["parasitics"]
    rule = "# " + "=" * 77
    lines = [
        rule,
        f"# {name} : {title}, written by {GENERATOR}",
        f"# layout: {layout}",
        rule,
        "",
        "# Run",
        f"  {'sign-off output':<22}  {run['folder']}",
        f"  {'mode and corner':<22}  {run['mode']}, {run['corner']}",
        f"  {'bench test':<22}  {run['bench_test']}",
        f"  {'netlist':<22}  final netlist exported from {run['def']} (sha256 {run['def_sha'][:12]})",
        f"  {'parasitics':<22}  {spef}, extracted from that layout by {extractor} with {rules}",
        f"  {'annotated pins':<22}  {run['annotated'][0]} of {run['annotated'][1]}",
        f"  {'simulated time':<22}  {run['workload_ns']:.1f} ns",
    ]
    for clock, period in sorted(run["clocks"]):
        lines.append(f"  {'period of ' + clock:<22}  {period} ns")

    lines += [
        "",
        "# Totals                          mW",
        f"  {'standard cells':<24}  {run['cells_mw']:>9.3f}",
        f"  {'macros, estimate':<24}  {run['macro_power_mw']:>9.3f}",
    ]
    if run["pad_power_mw"]:
        lines.append(f"  {'pads':<24}  {run['pad_power_mw']:>9.3f}")
    lines.append(f"  {'total':<24}  {run['power_mw']:>9.3f}")

    lines += ["", "# Standard cells                  mW     share"]
    for part in ("clock", "sequential", "combinational"):
        value = run[f"{part}_power_mw"]
        lines.append(f"  {part:<24}  {value:>9.3f}  {100.0 * value / run['cells_mw']:>6.1f} %")

    lines += [
        "",
        "# Macro power is an estimate. Sign-off adds the specification's figure for each",
        "# instance (Pandanus-RPI replay input injector, section 12) to the power of the",
        "# macro's one typical Liberty view.",
        "# Macros, estimates              count  specification  Liberty      total (mW)",
    ]
    for macro, count, estimate, liberty_mw in run["macros"]:
        lines.append(f"  {macro:<30}  {count:>3}  {estimate:>13.3f}  {liberty_mw:>7.3f}  {estimate + liberty_mw:>9.3f}")
    estimates = sum(row[2] for row in run["macros"])
    liberty_total = sum(row[3] for row in run["macros"])
    lines.append(f"  {'total':<30}  {sum(row[1] for row in run['macros']):>3}  {estimates:>13.3f}  "
                 f"{liberty_total:>7.3f}  {run['macro_power_mw']:>9.3f}")

    lines += [
        "",
        "# Idle against full-load standard-cell power",
        f"  {'full load':<24}  {full['cells_mw']:>9.3f} mW  (bench test {full['bench_test']})",
        f"  {'idle':<24}  {idle['cells_mw']:>9.3f} mW  (bench test {idle['bench_test']})",
        f"  {'idle over full load':<24}  {share:>9.1f} %   limit {IDLE_LIMIT_PCT:.0f} %  {verdict}",
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", default="build/signoff/power_full")
    parser.add_argument("--idle", default="build/signoff/power_idle")
    parser.add_argument("--limits", default="signoff/pandanus_rpi.limits.toml")
    parser.add_argument("--layout", required=True, help="run and commit that built the layout")
    parser.add_argument("--full-report", default="runs/power_full.txt")
    parser.add_argument("--idle-report", default="runs/power_idle.txt")
    arguments = parser.parse_args()

    try:
        estimates = read_estimates(arguments.limits)
        full = read_run(arguments.full, estimates)
        idle = read_run(arguments.idle, estimates)
        for key, what in (("def_sha", "layout"), ("mode", "mode"), ("corner", "corner")):
            if full[key] != idle[key]:
                raise Unusable(f"the full-load and idle runs differ in {what}: {full[key]} and {idle[key]}")
        if full["test"] == idle["test"]:
            raise Unusable(f"the full-load and idle runs both ran {full['test']}")
    except Unusable as error:
        print(f"POWER REPORT FAIL {error}")
        return 1

    write_report(arguments.full_report, "full-load power", full, full, idle, arguments.layout)
    verdict = write_report(arguments.idle_report, "idle power", idle, full, idle, arguments.layout)
    share = 100.0 * idle["cells_mw"] / full["cells_mw"]
    print(f"wrote {arguments.full_report} and {arguments.idle_report}")
    print(f"idle over full-load standard-cell power {share:.1f} % (limit {IDLE_LIMIT_PCT:.0f} %) {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
