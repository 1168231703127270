#!/usr/bin/env python3
# =============================================================================
# targets_check.py : layout and power targets that sign-off leaves out
# =============================================================================

import argparse
import json
import re
import sys

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

INSERTION_LIMIT_PS   = 350.0
SKEW_LIMIT_PS        = 80.0
OFFSET_ERROR_PS      = 15.0
HOLD_AREA_PCT        = 10.0
SLVT_CELLS_PCT       = 28.0
IDLE_POWER_PCT       = 15.0
DOMAINS              = ("clk_core", "clk_emu", "pclk")
# In shift mode every register runs on scan_clk, through all three trees.
SHIFT_CLOCK          = "scan_clk"
CORNERS              = ("slow", "fast")

findings = []
rows = []


def judge(target, measured, limit, passed, unit=""):
    verdict = "pass" if passed else "FAIL"
    rows.append((target, measured, limit, verdict))
    if not passed:
        findings.append(target)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"FAIL cannot read {path}: {error}")
        sys.exit(1)


def need(match, what, path):
    if match is None:
        print(f"FAIL {path}: no line for {what}")
        sys.exit(1)
    return match


# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

def check_cells(path):
    text = read_text(path)
    slvt = need(re.search(r"SLVT cells\s+(\d+) \(([\d.]+) % of cells\)", text), "SLVT cells", path)
    hold = need(re.search(r"hold buffers\s+(\d+) \(([\d.]+) % of cell area\)", text), "hold buffers", path)
    share = float(slvt.group(2))
    judge("SLVT share of cells", f"{share:.1f} %", f"<= {SLVT_CELLS_PCT} %", share <= SLVT_CELLS_PCT)
    area = float(hold.group(2))
    judge("hold buffer share of cell area", f"{area:.1f} %", f"< {HOLD_AREA_PCT} %", area < HOLD_AREA_PCT)


# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

def check_clocks(path):
    text = read_text(path)
    seen = set()
    for line in text.splitlines():
        words = line.split()
        if len(words) == 7 and words[0] in DOMAINS + (SHIFT_CLOCK,) and words[1] in CORNERS:
            clock, corner = words[0], words[1]
            spread = float(words[5])
            insertion = float(words[6])
            seen.add((clock, corner))
            label = f"{clock} skew across domains" if clock == SHIFT_CLOCK else f"{clock} skew"
            judge(f"{label} at {corner}", f"{spread:.1f} ps", f"<= {SKEW_LIMIT_PS:.0f} ps",
                  spread <= SKEW_LIMIT_PS)
            if clock == "clk_core" and corner == "slow":
                judge("clk_core insertion delay at slow", f"{insertion:.1f} ps",
                      f"<= {INSERTION_LIMIT_PS:.0f} ps", insertion <= INSERTION_LIMIT_PS)
    for clock in DOMAINS + (SHIFT_CLOCK,):
        for corner in CORNERS:
            if (clock, corner) not in seen:
                print(f"FAIL {path}: no arrival line for {clock} at {corner}")
                sys.exit(1)

    offsets = 0
    worst = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 8 and "/" in words[0] and words[2] in CORNERS:
            offsets += 1
            error = abs(float(words[7]))
            key = words[2]
            worst[key] = max(worst.get(key, 0.0), error)
    if offsets != 2 * 27:
        print(f"FAIL {path}: {offsets} offset lines, 27 macro clock pins at 2 corners expected")
        sys.exit(1)
    for corner in CORNERS:
        judge(f"macro clock offset error at {corner}", f"{worst[corner]:.1f} ps",
              f"<= {OFFSET_ERROR_PS:.0f} ps", worst[corner] <= OFFSET_ERROR_PS)


# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

def cell_power(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {path}: {error}")
        sys.exit(1)
    figures = report.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        print(f"FAIL {path}: no power_mw or macro_power_mw figure")
        sys.exit(1)
    return figures["power_mw"] - figures["macro_power_mw"]


def check_power(full_path, idle_path):
    full = cell_power(full_path)
    idle = cell_power(idle_path)
    share = 100.0 * idle / full
    rows.append(("standard-cell power, full load", f"{full:.3f} mW", "", "-"))
    rows.append(("standard-cell power, idle", f"{idle:.3f} mW", "", "-"))
    judge("idle over full-load standard-cell power", f"{share:.1f} %", f"<= {IDLE_POWER_PCT:.0f} %",
          share <= IDLE_POWER_PCT)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", default="build/layout/final.rpt")
    parser.add_argument("--clocks", default="build/layout/final.clocks")
    parser.add_argument("--power-full", default="build/signoff/power_full/report.json")
    parser.add_argument("--power-idle", default="build/signoff/power_idle/report.json")
    parser.add_argument("--no-power", action="store_true", help="leave the power target out, and fail")
    arguments = parser.parse_args()

    check_cells(arguments.report)
    check_clocks(arguments.clocks)
    if arguments.no_power:
        findings.append("idle power not measured")
        rows.append(("idle over full-load standard-cell power", "not measured", "<= 15 %", "FAIL"))
    else:
        check_power(arguments.power_full, arguments.power_idle)

    width = max(len(row[0]) for row in rows)
    for target, measured, limit, verdict in rows:
        print(f"{target:<{width}}  {measured:>12}  {limit:>10}  {verdict}")
    if findings:
        print(f"TARGETS CHECK FAIL: {', '.join(findings)}")
        return 1
    print("TARGETS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
