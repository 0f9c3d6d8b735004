#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# board_timing.py : board path budgets of TDM, SPI and scan ports
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
TCL_SCRIPT = PROJECT_DIR / "flow" / "board_timing.tcl"

# ===========================================================================
# Interfaces
# ===========================================================================
# Name, mode, clock and ports with their direction. Every data port is held
# to setup and hold. The SPI shifter's clear is released by spi_cs_n, which
# is timed as recovery and removal against sclk.
INTERFACES = [
    ("TDM", "func", "bclk", [
        ("tdm_fsync", "in"),
        ("tdm_mic_in", "in"),
        ("tdm_feed_in", "in"),
        ("tdm_mic_out", "out"),
        ("tdm_dac_out", "out"),
    ]),
    ("SPI", "func", "sclk", [
        ("spi_mosi", "in"),
        ("spi_miso", "out"),
        ("spi_cs_n", "in"),
    ]),
    ("Scan", "shift", "clk",
     [("scan_en", "in")]
     + [(f"scan_in[{index}]", "in") for index in range(4)]
     + [(f"scan_out[{index}]", "out") for index in range(4)]),
]

RELEASE_CHECKS = {"spi_cs_n": ("recovery", "removal")}
DATA_CHECKS = ("setup", "hold")
LATE_CHECKS = ("setup", "recovery")

ROLES = ("slow", "fast")

FIELDS = ("interface", "port", "direction", "check", "edges", "budget", "used",
          "arrival", "required", "slack", "pin_slack", "reference", "corner")
NUMBERS = ("budget", "used", "arrival", "required", "slack", "pin_slack", "reference")

# Budgets are compared to a picosecond, as the reports round to it
TOLERANCE = 0.002


class BoardTimingError(Exception):
    pass


# ===========================================================================
# Configuration
# ===========================================================================
def read_toml(path):
    with open(path, "rb") as stream:
        return tomllib.load(stream)


def read_configuration(path):
    """Sign-off configuration merged with the limits it includes."""
    own = read_toml(path)
    included = own.get("include", [])
    if isinstance(included, str):
        included = [included]
    merged = {"corner": [], "mode": own.get("mode", []), "timing": {"clock": [], "port": []}}
    for source in [read_toml(PROJECT_DIR / name) for name in included] + [own]:
        for corner in source.get("corner", []):
            known = [entry for entry in merged["corner"] if entry["name"] == corner["name"]]
            if known:
                known[0].update(corner)
            else:
                merged["corner"].append(dict(corner))
        for key in ("clock", "port"):
            merged["timing"][key] += source.get("timing", {}).get(key, [])
    return merged


def first_value(entries, name, mode, key):
    """The first entry that matches the name and mode and holds the key."""
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not fnmatch.fnmatchcase(name, entry["name"]):
            continue
        if key in entry:
            return entry[key]
    return None


def corner_of_role(configuration, role):
    for corner in configuration["corner"]:
        if corner.get("role") == role:
            return corner
    raise BoardTimingError(f"no corner has the role {role} in the sign-off configuration")


def library_name(path):
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream):
            found = re.match(r'\s*library\s*\(\s*"?([^")\s]+)', line)
            if found:
                return found.group(1)
            if number > 200:
                break
    raise BoardTimingError(f"{path}: no library name")


def corner_libraries(flow_libraries, corner):
    """The flow's Liberty, where the corner's extra_lib replaces a library
    of the same name (the pads)."""
    extra = [os.path.expandvars(path) for path in corner.get("extra_lib", [])]
    for path in extra:
        if not Path(path).is_file():
            raise BoardTimingError(f"corner {corner['name']}: no Liberty {path}")
    replaced = {library_name(path) for path in extra}
    kept = [path for path in flow_libraries if library_name(path) not in replaced]
    return kept + extra


# ===========================================================================
# Budgets of the locked limits
# ===========================================================================
def edge_window(edges, period):
    """Window from launch to capture, half the period on opposite edges."""
    launch, capture = edges.split(":", 1)[1].split(">")
    return period / 2 if launch != capture else period


def limit_budget(configuration, mode, clock, port, direction, check, edges):
    timing = configuration["timing"]
    period = first_value(timing["clock"], clock, mode, "period_ns")
    uncertainty = first_value(timing["clock"], clock, mode, "uncertainty_ns")
    delays = first_value(timing["port"], port, mode, "input_ns" if direction == "in" else "output_ns")
    if period is None or uncertainty is None or delays is None:
        return None
    window = edge_window(edges, period)
    if check in LATE_CHECKS:
        return window - delays[1] - uncertainty[1]
    return window - period - delays[0] + uncertainty[0]


# ===========================================================================
# Timing sessions
# ===========================================================================
def port_list(mode):
    words = []
    for interface, interface_mode, _, ports in INTERFACES:
        if interface_mode == mode:
            for name, _ in ports:
                words += [interface, name]
    return " ".join(words)


def report_path(work, corner, mode):
    return work / f"{corner}_{mode}.txt"


def run_session(arguments, configuration, role, mode, sdc_files, spef):
    corner = corner_of_role(configuration, role)
    flow_libraries = arguments.slow_libs if role == "slow" else arguments.fast_libs
    report = report_path(arguments.work, corner["name"], mode)
    log = report.with_suffix(".log")
    environment = dict(os.environ)
    environment.update({
        "CORNER": corner["name"],
        "ROLE": role,
        "MODE": mode,
        "SDC_FILES": " ".join(sdc_files),
        "LIB_FILES": " ".join(corner_libraries(flow_libraries, corner)),
        "LEF_FILES": " ".join(arguments.lef),
        "PLATFORM_DIR": arguments.platform_dir,
        "PROJECT_DIR": str(PROJECT_DIR),
        "PORTS": port_list(mode),
        "REPORT_FILE": str(report),
    })
    if arguments.def_file:
        environment["DEF_FILE"] = str(arguments.def_file.resolve())
    else:
        environment["NETLIST_FILE"] = str(arguments.netlist.resolve())
        environment["TOP"] = arguments.top
    if spef:
        environment["SPEF_FILE"] = str(spef)
    report.unlink(missing_ok=True)
    command = [arguments.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(TCL_SCRIPT)]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, cwd=arguments.work,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = log.read_text(errors="replace").splitlines()[-5:]
        raise BoardTimingError(f"{corner['name']} {mode}: the timing session ended with {status}, "
                               f"see {log}: " + " | ".join(tail))


def spef_for(arguments, corner):
    """Sign-off's extraction of the corner, if present and not older than
    the layout; else None with the reason."""
    if not arguments.spef_dir:
        return None, "no extraction was given"
    spef = arguments.spef_dir / f"{corner}.spef"
    if not spef.is_file():
        return None, f"{spef} is not present"
    layout = arguments.def_file or arguments.netlist
    if spef.stat().st_mtime < layout.stat().st_mtime:
        return None, f"{spef} is older than the layout"
    return spef.resolve(), ""


# ===========================================================================
# Reports
# ===========================================================================
def parse_report(path, corner, mode):
    """Sections of one session: conditions and rows, or an error."""
    if not path.is_file():
        raise BoardTimingError(f"{path}: report missing")
    lines = path.read_text(errors="replace").splitlines()
    if not lines or not lines[0].startswith("board_timing begin "):
        raise BoardTimingError(f"{path}: section start missing")
    conditions = dict(word.split("=", 1) for word in lines[0].split()[2:] if "=" in word)
    if conditions.get("corner") != corner or conditions.get("mode") != mode:
        raise BoardTimingError(f"{path}: section is for {conditions.get('corner')} {conditions.get('mode')}")
    ended = [line for line in lines if line.startswith("board_timing end ")]
    if not ended:
        raise BoardTimingError(f"{path}: section end missing, the report is cut short")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("#") or line.startswith("board_timing end "):
            continue
        words = line.split()
        if len(words) != len(FIELDS):
            raise BoardTimingError(f"{path}:{number}: line does not parse: {line}")
        row = dict(zip(FIELDS, words))
        for key in NUMBERS:
            if row[key] == "-":
                row[key] = None
                continue
            try:
                row[key] = float(row[key])
            except ValueError:
                raise BoardTimingError(f"{path}:{number}: {key} is not a number: {line}") from None
        if row["corner"] != corner:
            raise BoardTimingError(f"{path}:{number}: line is for corner {row['corner']}")
        rows.append(row)
    expected = int(re.search(r"lines=(\d+)", ended[0]).group(1))
    if expected != len(rows):
        raise BoardTimingError(f"{path}: {len(rows)} lines where the section ends after {expected}")
    return conditions, rows


# ===========================================================================
# Judgement
# ===========================================================================
def judge(configuration, sections):
    """Board path rows by interface, other rows and failures."""
    tables = {}
    others = []
    failures = []
    for (role, corner, mode), (conditions, rows) in sections.items():
        for interface, interface_mode, clock, ports in INTERFACES:
            if interface_mode != mode:
                continue
            for name, direction in ports:
                found = [row for row in rows if row["port"] == name and row["interface"] == interface]
                if not found:
                    failures.append(f"{name} is missing from the {corner} {mode} report")
                    continue
                if found[0]["check"] == "absent":
                    failures.append(f"{name} is not a port of the design")
                    continue
                checks = RELEASE_CHECKS.get(name, DATA_CHECKS)
                for check in checks:
                    key = (interface, name, direction, check)
                    entry = tables.setdefault(interface, {}).setdefault(key, {})
                    row = next((row for row in found if row["check"] == check), None)
                    if row is None:
                        entry[corner] = None
                        failures.append(f"{name} {check} is not timed at {corner}")
                        continue
                    entry[corner] = row
                    failures += judge_row(configuration, mode, clock, row, check)
                for row in found:
                    if row["check"] not in checks:
                        others.append(row)
                        if row["slack"] is not None and row["slack"] < 0:
                            failures.append(f"{name} {row['check']} misses by {-row['slack']:.3f} ns at {corner}")
    return tables, others, failures


def judge_row(configuration, mode, clock, row, check):
    name, corner = row["port"], row["corner"]
    edge_clock = row["edges"].split(":", 1)[0]
    if edge_clock != clock:
        return [f"{name} {check} is timed on {edge_clock}, not {clock}, at {corner}"]
    budget = limit_budget(configuration, mode, clock, name, row["direction"], check, row["edges"])
    if budget is None:
        return [f"{name} has no port delay or clock in the locked limits for mode {mode}"]
    row["limit_budget"] = budget
    late = check in LATE_CHECKS
    row["limit_slack"] = budget - row["used"] if late else row["used"] - budget
    failures = []
    looser = row["budget"] - budget if late else budget - row["budget"]
    if looser > TOLERANCE:
        failures.append(f"{name} {check}: the constraints leave the chip {row['budget']:.3f} ns "
                        f"where the limits give {budget:.3f} ns, at {corner}")
    for key, view in (("limit_slack", "at the pins"), ("slack", "as signed off")):
        if row[key] < 0:
            failures.append(f"{name} {check} misses its budget by {-row[key]:.3f} ns {view} at {corner}")
    return failures


# ===========================================================================
# reStructuredText
# ===========================================================================
def simple_table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def figure(value):
    return "--" if value is None else f"{value:.3f}"


def edges_text(edges):
    launch, capture = edges.split(":", 1)[1].split(">")
    return f"{launch} to {capture}"


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text, indent=""):
    return textwrap.wrap(text, width=78, initial_indent=indent,
                         subsequent_indent=" " * len(indent)) + [""]


def display_path(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(PROJECT_DIR)) if path.is_relative_to(PROJECT_DIR) else str(path)


def render(arguments, configuration, sections, tables, others, failures, verdict):
    corners = [corner_of_role(configuration, role)["name"] for role in arguments.roles]
    propagated = any(conditions["clocks"] == "propagated" for conditions, _ in sections.values())
    layout = display_path(arguments.def_file or arguments.netlist)
    title = arguments.title or f"Board timing of {Path(layout).name}"
    lines = [".. " + "-" * 75,
             f".. {arguments.out.name} : board paths through the pads, by interface",
             ".. " + "-" * 75, "",
             "=" * len(title), title, "=" * len(title), ""]

    lines += heading("1. Conditions", "=")
    lines += paragraph(f"The board paths of the die were timed flat through the pad cells, from "
                       f"``{layout}``, one corner a session. The sessions are listed below.")
    body = []
    for (role, corner, mode), (conditions, _) in sections.items():
        sdc = ", ".join(f"``{path}``" for path in conditions["sdc"])
        body.append([corner, mode, conditions["clocks"], conditions["parasitics"], sdc])
    lines += simple_table(["Corner", "Mode", "Clocks", "Parasitics", "Constraints"], body) + [""]

    lines += heading("2. Budgets", "=")
    lines += paragraph("The budget of a board path is the part of the window between the launch and "
                       "capture edges that the board leaves to the chip, the window less the port "
                       "delay and the setup uncertainty of the locked limits. For hold it is the "
                       "least share that the chip must take, the window less one period and the "
                       "least port delay, plus the hold uncertainty. It is negative where launch and "
                       "capture fall on opposite edges. The chip's share holds the input or output "
                       "pad, the logic and the register, and also the clock pad and tree once clocks "
                       "are propagated, which come off an input's share because they delay its "
                       "capture. Slack is the budget less the share, or for hold the share less the "
                       "budget. All figures are in ns.")
    if propagated:
        lines += paragraph("The sign-off constraints count port delays from the mean clock arrival "
                           "at the registers, so their slack differs from the slack at the pins by "
                           "that latency. Both are given.")
    else:
        lines += paragraph("With ideal clocks the slack at the pins equals the slack that sign-off "
                           "reads from the constraints.")

    number = 3
    for interface, mode, clock, _ in INTERFACES:
        if interface not in tables:
            continue
        lines += heading(f"{number}. {interface} interface", "=")
        name = interface if interface.isupper() else interface.lower()
        lines += paragraph(f"The {name} ports are timed on ``{clock}`` in the ``{mode}`` mode, "
                           f"as listed below.")
        header = ["Port", "Dir", "Check", "Edges", "Budget"]
        for corner in corners:
            short = corner.split("_")[0]
            header += [f"Used, {short}", f"Slack, {short}"]
            if propagated:
                header += [f"Sign-off, {short}"]
        body = []
        for (_, port, direction, check), entry in tables[interface].items():
            rows = [entry.get(corner) for corner in corners]
            timed = [row for row in rows if row is not None]
            edges = edges_text(timed[0]["edges"]) if timed else "not timed"
            budget = figure(timed[0].get("limit_budget")) if timed else "--"
            cells = [f"``{port}``", direction, check, edges, budget]
            for row in rows:
                cells += [figure(row and row["used"]), figure(row and row.get("limit_slack"))]
                if propagated:
                    cells += [figure(row and row["slack"])]
            body.append(cells)
        lines += simple_table(header, body) + [""]
        number += 1

    if others:
        lines += heading(f"{number}. Bounds", "=")
        lines += paragraph("Paths from these ports that only a maximum delay bounds, with no clock "
                           "to time them against, are listed below with their slack.")
        body = [[f"``{row['port']}``", row["check"], row["corner"], figure(row["arrival"]),
                 figure(row["required"]), figure(row["slack"])] for row in others]
        lines += simple_table(["Port", "Kind", "Corner", "Arrival", "Required", "Slack"], body) + [""]
        number += 1

    lines += heading(f"{number}. Verdict", "=")
    lines += [verdict, ""]
    if failures:
        lines += paragraph("The failures are listed below.")
        for failure in failures:
            lines += paragraph(failure, "- ")[:-1]
        lines += [""]
    number += 1

    lines += heading(f"{number}. Not checked", "=")
    notes = []
    if not propagated:
        notes.append("Clocks are ideal, because the clock tree is not built. The clock pads and "
                     "tree are not in the chip's share, and the hold figures lack the tree's "
                     "latency.")
    estimated = sorted({corner for (_, corner, _), (conditions, _) in sections.items()
                        if conditions["parasitics"] != "extracted"})
    if estimated:
        reasons = "; ".join(sorted(set(arguments.spef_notes.values())))
        notes.append(f"Wires are estimated from placement with the platform's layer resistance and "
                     f"capacitance, alike at {' and '.join(estimated)}, where sign-off extracts "
                     f"maximum and minimum RC ({reasons}).")
    notes.append("The typical corner is not timed here.")
    notes.append("Clock inputs, static inputs, the reset and ``irq`` are not board paths of an "
                 "interface and are left to sign-off.")
    for note in notes:
        lines += paragraph(note, "- ")[:-1]
    lines += [""]
    return "\n".join(lines)


# ===========================================================================
# Main
# ===========================================================================
def parse_arguments():
    parser = argparse.ArgumentParser(description="Board path budgets through the pads, slow and fast corners")
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--def", dest="def_file", type=Path, help="placed or routed DEF")
    layout.add_argument("--netlist", type=Path, help="final netlist, with --spef-dir")
    parser.add_argument("--top", default="afc_chip")
    parser.add_argument("--spef-dir", type=Path, help="folder of sign-off's CORNER.spef files")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--slow-libs", nargs="+", default=[])
    parser.add_argument("--fast-libs", nargs="+", default=[])
    parser.add_argument("--platform-dir", default="")
    parser.add_argument("--config", type=Path, default=PROJECT_DIR / "signoff" / "afc_chip.toml")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode in place of the configuration's")
    parser.add_argument("--overlay", action="append", default=[], metavar="MODE=FILE",
                        help="constraints read after the mode's own, for checks that they cannot hold")
    parser.add_argument("--roles", nargs="+", default=list(ROLES), choices=ROLES)
    parser.add_argument("--work", type=Path, default=PROJECT_DIR / "build" / "board_timing")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText table to write")
    parser.add_argument("--title")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--reports-only", action="store_true",
                        help="judge the reports in --work without timing again")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    arguments.work = Path(os.path.abspath(arguments.work))
    arguments.work.mkdir(parents=True, exist_ok=True)
    configuration = read_configuration(arguments.config)

    mode_sdc = {mode["name"]: list(mode["sdc"]) for mode in configuration["mode"]}
    for item in arguments.sdc:
        mode, _, path = item.partition("=")
        mode_sdc[mode] = [os.path.abspath(path)]
    for item in arguments.overlay:
        mode, _, path = item.partition("=")
        mode_sdc.setdefault(mode, []).append(os.path.abspath(path))
    for mode, files in mode_sdc.items():
        for path in files:
            if not (PROJECT_DIR / path).is_file():
                raise BoardTimingError(f"mode {mode}: no constraints {path}")
    layout = arguments.def_file or arguments.netlist
    if not layout.is_file():
        raise BoardTimingError(f"no layout {layout}")
    modes = sorted({interface[1] for interface in INTERFACES})

    sessions = []
    arguments.spef_notes = {}
    for role in arguments.roles:
        corner = corner_of_role(configuration, role)["name"]
        spef, note = spef_for(arguments, corner)
        if spef is None:
            if arguments.netlist:
                raise BoardTimingError(f"{corner}: a netlist needs its extraction, and {note}")
            arguments.spef_notes[corner] = note
        for mode in modes:
            if mode not in mode_sdc:
                raise BoardTimingError(f"mode {mode} has no constraints in {arguments.config}")
            sessions.append((role, corner, mode, spef))

    if not arguments.reports_only:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(run_session, arguments, configuration, role, mode, mode_sdc[mode], spef)
                       for role, corner, mode, spef in sessions]
            errors = [future.exception() for future in futures if future.exception()]
        if errors:
            raise errors[0]

    sections = {}
    for role, corner, mode, _ in sessions:
        conditions, rows = parse_report(report_path(arguments.work, corner, mode), corner, mode)
        conditions["sdc"] = [display_path(PROJECT_DIR / path) for path in mode_sdc[mode]]
        sections[(role, corner, mode)] = (conditions, rows)

    tables, others, failures = judge(configuration, sections)
    count = sum(len(entries) for entries in tables.values()) * len(arguments.roles)
    corners = " and ".join(corner for _, corner, mode, _ in sessions if mode == modes[0])
    if failures:
        verdict = f"board timing: FAIL, {len(failures)} failures in {count} board path checks at {corners}."
    else:
        verdict = f"board timing: PASS, all {count} board path checks at {corners} meet their budgets."

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(render(arguments, configuration, sections, tables, others, failures, verdict))
    for failure in failures:
        print(f"FAIL: {failure}")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BoardTimingError, OSError) as error:
        print(f"board timing: FAIL, {error}")
        sys.exit(1)
