#!/usr/bin/env python3
# ==============================================================================
# offset_table.py : macro clock offset table and its 15 ps check
# ==============================================================================

import argparse
import pathlib
import re
import sys
import textwrap

LIMIT_PS = 15.0
SHIFT_TOLERANCE_PS = 0.1
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")

# Clock pins a macro has, and how many of each macro the floorplan holds
MACRO_CLOCK_PINS = {
    "fakeram_256x128":   (10, 1),
    "fakeram_256x64":    (1, 1),
    "fakeregfile_64x64": (8, 2),
}
EXPECTED_PINS = sum(macros * pins for macros, pins in MACRO_CLOCK_PINS.values())


class TimingError(Exception):
    pass


# ------------------------------------------------------------------------------
# Session files
# ------------------------------------------------------------------------------

def read_session(path, mode, corner):
    if not path.is_file():
        raise TimingError(f"{path} is missing")
    session = {"registers": {}, "macros": {}, "masters": {}, "launch": {}, "capture": {},
               "targets": {}, "loop": {}, "intended": None}
    header = {}
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("mode", "corner"):
            header[kind] = fields[1]
        elif kind == "intended":
            session["intended"] = float(fields[1])
        elif kind == "register":
            session["registers"][fields[1]] = (fields[2], float(fields[3]))
        elif kind == "macro":
            master, clock, time = fields[2], fields[3], fields[4]
            session["masters"][fields[1]] = master
            session["macros"][fields[1]] = None if time == "unclocked" else (clock, float(time))
        elif kind == "launch":
            session["launch"][fields[1], fields[2]] = (fields[3], slack(fields[4]))
        elif kind == "capture":
            session["capture"][fields[1], fields[2]] = (fields[3], fields[4], slack(fields[5]))
        elif kind == "target":
            session["targets"][fields[1]] = fields[2:]
        elif kind == "loop":
            session["loop"][fields[1], fields[2]] = (fields[3], slack(fields[4]))
        elif kind == "end":
            complete = True
        else:
            raise TimingError(f"{path}:{number}: unknown record '{kind}'")
    if not complete:
        raise TimingError(f"{path} ends before its last record")
    if header != {"mode": mode, "corner": corner}:
        raise TimingError(f"{path} holds mode {header.get('mode')} at {header.get('corner')}, not {mode} at {corner}")
    if session["intended"] is None:
        raise TimingError(f"{path} has no intended offset")
    if not session["macros"]:
        raise TimingError(f"{path} lists no macro clock pin")
    return session


def slack(text):
    return None if text == "none" else float(text)


def means(registers, domain_of):
    sums = {}
    for pin, (clock, time) in registers.items():
        domain = domain_of(pin, clock)
        if domain is None:
            continue
        total, count = sums.get(domain, (0.0, 0))
        sums[domain] = (total + time, count + 1)
    return {domain: total / count for domain, (total, count) in sums.items()}


# ------------------------------------------------------------------------------
# Offsets
# ------------------------------------------------------------------------------

def offsets(sessions):
    """Each macro clock pin's figures by corner, from both modes."""
    pins = {}
    for corner in CORNERS:
        function = sessions["func", corner]
        shift = sessions["shift", corner]
        function_means = means(function["registers"], lambda pin, clock: clock)

        # In shift mode every register runs on the test clock, so each one is
        # grouped by the functional clock that it has in function mode.
        domains = {pin: clock for pin, (clock, time) in function["registers"].items()}
        shift_means = means(shift["registers"], lambda pin, clock: domains.get(pin))

        for pin, arrival in function["macros"].items():
            entry = pins.setdefault(pin, {"clock": None, "corners": {}})
            figures = {}
            if arrival is not None and arrival[0] in function_means:
                clock, time = arrival
                entry["clock"] = clock
                mean = function_means[clock]
                figures.update(intended=mean - function["intended"], achieved=time, offset=mean - time,
                               error=time - (mean - function["intended"]))
                shifted = shift["macros"].get(pin)
                if shifted is not None and clock in shift_means:
                    figures["shift_offset"] = shift_means[clock] - shifted[1]
            entry["corners"][corner] = figures
        for pin in shift["macros"]:
            if pin not in function["macros"]:
                raise TimingError(f"{pin} has a clock pin in shift mode at {corner} only")

    # Setup at SS and hold at FF, for paths launched at the pin and captured there
    slow = sessions["func", "slow"]
    fast = sessions["func", "fast"]
    for pin, entry in pins.items():
        entry["launch setup"] = slow["launch"].get((pin, "max"), ("-", None))
        entry["launch hold"] = fast["launch"].get((pin, "min"), ("-", None))
        entry["capture setup"] = slow["capture"].get((pin, "max"), ("-", "-", None))
        entry["capture hold"] = fast["capture"].get((pin, "min"), ("-", "-", None))
    return pins


def count_pins(sessions):
    """Prints a line on the macro clock pin count and returns whether it is right."""
    good = True
    for (mode, corner), session in sessions.items():
        found = {}
        for pin, master in session["masters"].items():
            found[master] = found.get(master, 0) + 1
        wanted = {master: macros * pins for master, (macros, pins) in MACRO_CLOCK_PINS.items()}
        if found != wanted or len(session["masters"]) != EXPECTED_PINS:
            counts = ", ".join(f"{master} {count}" for master, count in sorted(found.items()))
            print(f"FAIL  macro clock pins in {mode} at {CORNERS[corner]}: {len(session['masters'])}"
                  f" ({counts}), not {EXPECTED_PINS}")
            good = False
    if good:
        counts = ", ".join(f"{macros} {master} with {pins} each" for master, (macros, pins) in MACRO_CLOCK_PINS.items())
        print(f"pass  macro clock pins: {EXPECTED_PINS} in every session ({counts})")
    return good


def judge(pins):
    """Prints a line per pin and returns whether every pin passed."""
    passed = True
    for pin, entry in pins.items():
        notes = []
        good = True
        for corner, label in CORNERS.items():
            figures = entry["corners"].get(corner, {})
            if "error" not in figures:
                notes.append(f"{label} unclocked")
                good = False
                continue
            notes.append(f"{label} {figures['achieved']:.1f} ps, intended {figures['intended']:.1f} ps,"
                         f" error {figures['error']:+.1f} ps")
            good &= abs(figures["error"]) <= LIMIT_PS
        print(f"{'pass' if good else 'FAIL'}  {pin:<62} {'   '.join(notes)}")
        passed &= good
    return passed


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def short(name):
    """Drops the macro wrapper level and the synthesis suffix of register cells."""
    name = re.sub(r"\.u_macro(?=/|$)", "", name)
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_(?=/|$)", "", name)


def literal(name):
    return f"``{short(name)}``" if name not in ("-", "") else "none"


def number(value, sign=""):
    return "-" if value is None else f"{value:{sign}.1f}"


def shift_figure(entry):
    pairs = []
    for corner in CORNERS:
        figures = entry["corners"].get(corner, {})
        if "shift_offset" not in figures:
            return "unmeasured"
        pairs.append((figures["shift_offset"], figures["offset"]))
    if all(abs(shift - function) <= SHIFT_TOLERANCE_PS for shift, function in pairs):
        return "as function"
    return " / ".join(f"{shift:.1f}" for shift, function in pairs)


def paragraph(text):
    return textwrap.fill(text, width=79)


def section(title):
    return [title, "=" * len(title), ""]


def names(registers):
    quoted = [f"``{short(register)}``" for register in registers]
    return quoted[0] if len(quoted) == 1 else ", ".join(quoted[:-1]) + " and " + quoted[-1]


def loop_rows(pins, session):
    """Rows of the loop table, and the units that unreached banks' read data goes to."""
    rows = []
    elsewhere = set()
    for (pin, target), compare in session["loop"].items():
        if target != "compare":
            continue
        release = session["loop"].get((pin, "release"), ("-", None))
        reached = [name for name, path in (("compare", compare), ("release", release)) if path[1] is not None]
        if not reached:
            elsewhere.add(short(pins[pin]["launch setup"][0]).split(".")[0])
        reach = {2: "both", 1: f"{reached[0]} only" if reached else "", 0: "neither"}[len(reached)]
        rows.append([literal(pin.rsplit("/", 1)[0]),
                     literal(compare[0]) if compare[1] is not None else "not reached", number(compare[1]),
                     literal(release[0]) if release[1] is not None else "not reached", number(release[1]), reach])
    return rows, sorted(elsewhere - {"-"})


def document(pins, sessions, layout, name, command):
    slow = sessions["func", "slow"]["intended"]
    fast = sessions["func", "fast"]["intended"]
    arrival_rows = []
    eased_rows = []
    tightened_rows = []
    for pin, entry in pins.items():
        row = [literal(pin), entry["clock"] or "none"]
        for corner in CORNERS:
            figures = entry["corners"].get(corner, {})
            row += [number(figures.get("intended")), number(figures.get("achieved")), number(figures.get("error"), "+")]
        row.append(shift_figure(entry))
        arrival_rows.append(row)

        endpoint, setup = entry["launch setup"]
        startpoint, data_pin, hold = entry["capture hold"]
        eased_rows.append([literal(pin), literal(endpoint), number(setup),
                           literal(startpoint), literal(data_pin), number(hold)])

        startpoint, data_pin, setup = entry["capture setup"]
        endpoint, hold = entry["launch hold"]
        tightened_rows.append([literal(pin), literal(startpoint), literal(data_pin), number(setup),
                               literal(endpoint), number(hold)])

    targets = sessions["func", "slow"]["targets"]
    loop, elsewhere = loop_rows(pins, sessions["func", "slow"])
    title = "Pandanus-RPI scheduled macro clock offsets"
    return "\n".join([
        ".. " + "=" * 77,
        f".. {name} : generated by checks/offset_table.py ({command})",
        ".. " + "=" * 77,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        *section("1 Arrivals"),
        paragraph(
            "The macro clock pins are clocked early by a scheduled offset. Each pin is intended to be"
            f" {slow:.0f} ps at SS and {fast:.0f} ps at FF ahead of the mean arrival of its clock's registers"
            f" in function mode, and must be met within {LIMIT_PS:.0f} ps."
            " Instance names in this document leave out the"
            " macro wrapper level (.u_macro) and the synthesis suffix of register cells (such as $_DFF_P_)."),
        "",
        paragraph(
            f"The clock arrivals of the macro clock pins on the layout of {layout} are listed below in ps. The last"
            " column gives the offsets at SS and FF in shift mode against the same registers, or reads"
            f" \"as function\" where both are within {SHIFT_TOLERANCE_PS} ps of function mode."),
        "",
        table(["Pin", "Clock", "SS intended", "SS achieved", "SS error",
               "FF intended", "FF achieved", "FF error", "Shift mode"], arrival_rows),
        "",
        "",
        *section("2 Paths eased by the offset"),
        paragraph(
            "An early macro clock gives the read data time at SS and widens the hold margin of the macro"
            " inputs at FF. The worst function-mode path launched at each macro clock pin is listed below"
            " with its setup slack at SS, and the worst path captured there with its hold slack at FF, in ps."),
        "",
        table(["Pin", "Launch endpoint", "SS setup", "Capture startpoint", "Input", "FF hold"], eased_rows),
        "",
        "",
        *section("3 Paths tightened by the offset"),
        paragraph(
            "The same offset shortens the setup time of the macro inputs at SS and the hold margin of the"
            " read data at FF. The worst function-mode path captured at each macro clock pin is listed"
            " below with its setup slack at SS, and the worst path launched there with its hold slack at FF,"
            " in ps."),
        "",
        table(["Pin", "Capture startpoint", "Input", "SS setup", "Launch endpoint", "FF hold"], tightened_rows),
        "",
        "",
        *section("4 Staging banks and the cycle-match loop"),
        paragraph(
            "In the cycle-match loop the stamp row read from the host bank is compared with the release"
            f" cycle into the compare registers ({names(targets.get('compare', []))}), and the release"
            f" register ({names(targets.get('release', []))}) selects the next read address. The worst"
            " function-mode path from each staging bank's read data into these registers is listed below"
            " with its setup slack at SS, in ps."
            + (f" Where a bank reaches neither, its read data goes to {names(elsewhere)} instead, and its worst"
               " path is listed in section 2." if elsewhere else "")),
        "",
        table(["Bank", "Compare register", "SS setup", "Release register", "SS setup", "Read data reaches"], loop),
        "",
    ])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Macro clock offset table and its check.")
    parser.add_argument("timing", type=pathlib.Path, help="folder of the session files MODE_CORNER.tsv")
    parser.add_argument("--doc", type=pathlib.Path, required=True, help="table to write")
    parser.add_argument("--layout", default="the final layout", help="run and commit of the layout, for the text")
    parser.add_argument("--command", default="make offset-table", help="command that writes the table, for its banner")
    arguments = parser.parse_args()

    try:
        sessions = {(mode, corner): read_session(arguments.timing / f"{mode}_{corner}.tsv", mode, corner)
                    for mode in MODES for corner in CORNERS}
        if not count_pins(sessions):
            print(f"offset check FAILS: the macro clock pins are not the {EXPECTED_PINS} of the floorplan")
            return 1
        pins = offsets(sessions)
        loop = sessions["func", "slow"]
        if not loop["loop"] or set(loop["targets"]) != {"compare", "release"}:
            raise TimingError("the slow function-mode session lists no cycle-match loop paths")
    except (TimingError, ValueError, IndexError) as error:
        print(f"FAIL  offset table: {error}")
        return 1

    passed = judge(pins)
    arguments.doc.parent.mkdir(parents=True, exist_ok=True)
    arguments.doc.write_text(document(pins, sessions, arguments.layout, arguments.doc.name, arguments.command))
    print(f"{len(pins)} macro clock pins, table in {arguments.doc}")
    if not passed:
        print(f"offset check FAILS: a pin misses its scheduled offset by more than {LIMIT_PS:.0f} ps or is unclocked")
        return 1
    print(f"offset check passes: every pin within {LIMIT_PS:.0f} ps of its scheduled offset at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
