#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# board_timing.py : board path budgets and pin bounds through the pads
# ---------------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import fnmatch
import hashlib
import json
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
# Each board path: port, direction, mode, clock and the checks it must
# pass. A bound is a maximum delay of the mode's own constraints, with no
# board budget behind it. irq asserts on either edge, as CTRL.IRQ_POL sets
# it, so its rise and fall at the pad are bounded apart. The SPI shifter's
# clear is released by spi_cs_n, which an overlay times as recovery and
# removal against sclk.
Board = collections.namedtuple("Board", "port direction mode clock checks")

DATA_CHECKS = ("setup", "hold")
RELEASE_CHECKS = ("recovery", "removal")
EDGE_CHECKS = ("bound_rise", "bound_fall")
BOUND_CHECKS = ("bound",) + EDGE_CHECKS
LATE_CHECKS = ("setup", "recovery")

# Check column of the summary, where it differs from the check's name
CHECK_TEXT = {"bound_rise": "bound, rise", "bound_fall": "bound, fall"}


def synchronous(mode, clock, ports):
    return [Board(name, direction, mode, clock, DATA_CHECKS) for name, direction in ports]


def asynchronous(name, direction, checks=("bound",)):
    return [Board(name, direction, mode, None, checks) for mode in ("func", "shift")]


INTERFACES = [
    ("TDM", synchronous("func", "bclk", [
        ("tdm_fsync", "in"),
        ("tdm_mic_in", "in"),
        ("tdm_feed_in", "in"),
        ("tdm_mic_out", "out"),
        ("tdm_dac_out", "out"),
    ])),
    ("SPI", synchronous("func", "sclk", [
        ("spi_mosi", "in"),
        ("spi_miso", "out"),
    ])),
    ("Scan", synchronous("shift", "clk",
        [("scan_en", "in")]
        + [(f"scan_in[{index}]", "in") for index in range(4)]
        + [(f"scan_out[{index}]", "out") for index in range(4)])),
    ("Asynchronous", asynchronous("rst_n", "in")
        + asynchronous("bypass", "in")
        + asynchronous("irq", "out", EDGE_CHECKS)
        + [Board("spi_cs_n", "in", "func", "sclk", ("bound",) + RELEASE_CHECKS),
           Board("spi_cs_n", "in", "shift", None, ("bound",))]),
]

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
        if "max_delay_ns" in source.get("timing", {}):
            merged["timing"]["max_delay_ns"] = source["timing"]["max_delay_ns"]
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
def port_list(mode, bounds):
    """Interface and port words of the mode, for the bounds of the mode's
    own constraints or for the checks read after the overlays."""
    pairs = []
    for interface, boards in INTERFACES:
        for board in boards:
            wanted = [check for check in board.checks if (check in BOUND_CHECKS) == bounds]
            if board.mode == mode and wanted and (interface, board.port) not in pairs:
                pairs.append((interface, board.port))
    return " ".join(word for pair in pairs for word in pair)


def report_path(work, corner, mode):
    return work / f"{corner}_{mode}.txt"


def run_session(arguments, configuration, role, mode, constraints, spef):
    corner = corner_of_role(configuration, role)
    flow_libraries = arguments.slow_libs if role == "slow" else arguments.fast_libs
    report = report_path(arguments.work, corner["name"], mode)
    log = report.with_suffix(".log")
    environment = dict(os.environ)
    environment.update({
        "CORNER": corner["name"],
        "ROLE": role,
        "MODE": mode,
        "SDC_FILES": " ".join(constraints["own"]),
        "OVERLAY_FILES": " ".join(constraints["overlay"]),
        "LIB_FILES": " ".join(corner_libraries(flow_libraries, corner)),
        "LEF_FILES": " ".join(arguments.lef),
        "PLATFORM_DIR": arguments.platform_dir,
        "PROJECT_DIR": str(PROJECT_DIR),
        "BOUND_PORTS": port_list(mode, True),
        "EDGE_PORTS": " ".join(sorted({board.port for _, boards in INTERFACES for board in boards
                                       if set(EDGE_CHECKS) & set(board.checks)})),
        "PORTS": port_list(mode, False),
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


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_for(arguments, corner):
    """Sign-off's extraction of the corner, if present and made from this
    layout; else None with the reason. Sign-off's report, where it lies
    beside the extraction, names the DEF that it read."""
    if not arguments.spef_dir:
        return None, "no extraction was given"
    spef = arguments.spef_dir / f"{corner}.spef"
    if not spef.is_file():
        return None, f"{spef} is not present"
    layout = arguments.def_file or arguments.netlist
    if spef.stat().st_mtime < layout.stat().st_mtime:
        return None, f"{spef} is older than the layout"
    record = arguments.spef_dir.parent / "report.json"
    if arguments.def_file and not record.is_file():
        return None, f"no sign-off report {record} names the DEF that {spef} was extracted from"
    if arguments.def_file:
        inputs = json.loads(record.read_text()).get("inputs", {})
        hashes = {value for key, value in inputs.items() if key.endswith(".def")}
        if hashes and arguments.layout_hash not in hashes:
            return None, f"{spef} was extracted from another DEF than {display_path(layout)}"
    return spef.resolve(), ""


def checkout_commit():
    """Commit of the checkout that runs this, or None without git."""
    try:
        head = subprocess.run(["git", "-C", str(PROJECT_DIR), "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(PROJECT_DIR), "status", "--porcelain",
                                  "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return None
    return f"{head} with uncommitted changes" if changes else head


def run_description(table, run):
    """Stage and commit of the run, and the document and section of the
    run table that lists it, or None."""
    if not run or not table.is_file():
        return None
    lines = table.read_text().splitlines()
    headings = []
    for number, line in enumerate(lines[:-1]):
        if line.strip() and not line.startswith("..") and set(lines[number + 1]) == {"="}:
            headings.append(line.strip())
        columns = re.split(r"\s{2,}", line.strip())
        if len(columns) > 3 and columns[0] == run and headings:
            section = headings[-1].split(".", 1)[0]
            place = f"{headings[0]}, section {section}" if section.isdigit() else headings[0]
            return f"{columns[3]}, commit {columns[2]}, listed in {place}"
    return None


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
        for interface, boards in INTERFACES:
            for board in boards:
                if board.mode != mode:
                    continue
                name = board.port
                found = [row for row in rows if row["port"] == name and row["interface"] == interface]
                if not found:
                    failures.append(f"{name} is missing from the {corner} {mode} report")
                    continue
                if found[0]["check"] == "absent":
                    failures.append(f"{name} is not a port of the design")
                    continue
                for check in board.checks:
                    key = (name, board.direction, mode, check)
                    entry = tables.setdefault(interface, {}).setdefault(key, {})
                    row = next((row for row in found if row["check"] == check), None)
                    if row is None:
                        entry[corner] = None
                        failures.append(f"{name} {check} is not timed in {mode} at {corner}")
                        continue
                    entry[corner] = row
                    if check in BOUND_CHECKS:
                        failures += judge_bound(configuration, mode, row)
                    else:
                        failures += judge_row(configuration, mode, board.clock, row, check)
                for row in found:
                    if row["check"] not in board.checks:
                        others.append(row)
                        if row["slack"] is not None and row["slack"] < 0:
                            failures.append(f"{name} {row['check']} misses by {-row['slack']:.3f} ns "
                                            f"in {mode} at {corner}")
    return tables, others, failures


def judge_bound(configuration, mode, row):
    """A bound must be no looser than the limits' maximum delay, and met."""
    name, corner = row["port"], row["corner"]
    limit = configuration["timing"].get("max_delay_ns")
    if limit is None:
        return ["the locked limits give no maximum delay for the asynchronous pins"]
    if row["budget"] is None:
        return [f"{name}: no set_max_delay of the {mode} constraints names the pin, at {corner}"]
    row["limit_budget"] = limit
    row["limit_slack"] = limit - row["used"]
    failures = []
    if row["budget"] - limit > TOLERANCE:
        failures.append(f"{name} bound: the constraints leave the chip {row['budget']:.3f} ns "
                        f"where the limits give {limit:.3f} ns, in {mode} at {corner}")
    check = CHECK_TEXT.get(row["check"], "bound")
    for key, view in (("limit_slack", "of the limits"), ("slack", "as signed off")):
        if row[key] < 0:
            failures.append(f"{name} misses its {check} by {-row[key]:.3f} ns {view} in {mode} at {corner}")
    return failures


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


def edges_text(edges, clock_ports):
    """Launch and capture edge of a row, by the clock's pad."""
    if edges in (None, "-"):
        return "--"
    if edges == "none":
        return "no clock"
    clock, marks = edges.split(":", 1)
    launch, capture = marks.split(">")
    pad = f"``{clock_ports.get(clock, clock)}``"
    if capture == "none":
        return f"{launch} of {pad}"
    return f"{launch} to {capture} of {pad}"


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text, indent=""):
    return textwrap.wrap(text, width=78, initial_indent=indent, subsequent_indent=" " * len(indent),
                         break_on_hyphens=False) + [""]


def display_path(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(PROJECT_DIR)) if path.is_relative_to(PROJECT_DIR) else str(path)


def source_text(arguments, sections):
    """Which run and layout the figures come from."""
    layout = display_path(arguments.def_file or arguments.netlist)
    if arguments.run and arguments.run_description:
        text = f"The figures are those of run {arguments.run} ({arguments.run_description})."
    elif arguments.run:
        text = f"The figures are those of run {arguments.run}, which the run table does not list yet."
    else:
        commit = checkout_commit()
        text = ("No run record names the build that these figures come from. They were made "
                + (f"in a checkout at commit {commit}" if commit
                   else "outside a git checkout, so the commit is not known")
                + ", and the layout is identified by its hash alone.")
    if arguments.run and arguments.trial:
        text += (f" Run {arguments.run} is a trial layout, not a release run, so its figures will "
                 "change, and the release run writes this summary again from its own layout.")
    text += f" The layout is ``{layout}`` (SHA-256 ``{arguments.layout_hash}``)"
    extracted = all(conditions["parasitics"] == "extracted" for conditions, _ in sections.values())
    if extracted and arguments.spef_dir:
        text += f", with sign-off's extraction of it (``{display_path(arguments.spef_dir)}``)."
    else:
        text += ", with wires estimated from placement."
    loads = {conditions.get("output_load_pf") for conditions, _ in sections.values()}
    if len(loads) == 1 and None not in loads:
        least, largest = loads.pop().split(":")
        if least == largest:
            text += f" Every output drives the board load of {float(least):g} pF that the constraints set."
        else:
            text += f" The outputs drive {float(least):g} to {float(largest):g} pF, as the constraints set them."
    return text


def interface_text(interface, boards, clock_ports):
    if interface != "Asynchronous":
        board = boards[0]
        pad = clock_ports.get(board.clock, board.clock)
        name = interface if interface.isupper() else interface.lower()
        return [paragraph(f"The {name} ports are timed on ``{board.clock}`` at the ``{pad}`` pad in "
                          f"the ``{board.mode}`` mode. Their checks are listed below.")]
    return [
        paragraph("``rst_n``, ``bypass`` and ``spi_cs_n`` are read through synchronizers, and the host "
                  "reads ``irq`` as a level, so these pins have no board budget against a clock. Their "
                  "budget is the bound of the locked limits on the delay that the chip adds, from the pad "
                  "to the first register, or for ``irq`` from the launching clock edge to the pad at the "
                  "board load. Clock latency is not counted, and the end's setup or recovery time is. "
                  "The bound sets no time at which the board may change a pin. In the ``shift`` mode the "
                  "same bound holds ``rst_n``, which then drives every asynchronous reset directly, and the "
                  "other three pins, which the tester holds still or does not strobe during shift."),
        paragraph("CTRL.IRQ_POL (release 1.2) acts in front of the ``irq`` flip-flop, so the pin is driven "
                  "by the same register and pad at either polarity. A request raises the pin at IRQ_POL = 0 "
                  "and lowers it at IRQ_POL = 1, and its clearing does the reverse, so the bound is checked "
                  "on the rise and on the fall at the pad, each in a row of its own. The path from IRQ_POL "
                  "into the flip-flop is a core path in ``clk``, and sign-off times it with the bit free, "
                  "because no constraint holds it at either value."),
        paragraph("The fall of ``spi_cs_n`` also releases the SPI shifter's clear ahead of the first "
                  "rising edge of ``spi_sclk``. That release is timed as recovery and removal against "
                  "``sclk``, with the board delay of ``spi_mosi``, from release constraints that are read "
                  "after the functional ones. The ``func`` bound of ``spi_cs_n`` is timed before they are "
                  "read, and it then covers every path from the pin, to its synchronizer and to the "
                  "shifter's clear. The bounds and the release checks are listed below."),
    ]


def render(arguments, configuration, sections, tables, others, failures, verdict):
    corners = [corner_of_role(configuration, role)["name"] for role in arguments.roles]
    propagated = any(conditions["clocks"] == "propagated" for conditions, _ in sections.values())
    clock_ports = {}
    for conditions, _ in sections.values():
        for pair in conditions.get("clock_ports", "").split(","):
            if ":" in pair:
                clock, pad = pair.split(":", 1)
                clock_ports[clock] = pad
    rows = [row for entries in tables.values() for entry in entries.values()
            for row in entry.values() if row is not None and row.get("limit_slack") is not None]
    differs = any(abs(row["limit_slack"] - row["slack"]) > TOLERANCE for row in rows)

    title = arguments.title
    lines = [".. " + "-" * 75,
             f".. {arguments.out.name} : board paths through the pads, by interface",
             ".. " + "-" * 75,
             f".. Generated by flow/board_timing.py ({arguments.command}). Do not edit by hand.", "",
             "=" * len(title), title, "=" * len(title), ""]

    lines += heading("1. Conditions", "=")
    lines += paragraph("The board paths of the die are timed flat, with the pad ring, through the pad "
                       "cells at the slow and fast corners, one corner a session. This summary is "
                       f"generated by ``flow/board_timing.py``, which ``{arguments.command}`` runs, and "
                       "every run writes it again.")
    lines += paragraph(source_text(arguments, sections) + " The sessions are listed below.")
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
    lines += paragraph("The edges of an input are the board's launch edge and the chip's capture edge, "
                       "and those of an output the chip's launch edge and the board's capture edge.")
    if differs:
        lines += paragraph("The constraints do not count every port delay from the clock edge at the "
                           "pad pin, so the slack that sign-off reads from them differs from the slack "
                           "at the pins. Both are given.")
    elif propagated:
        lines += paragraph("The constraints count the port delays from the clock edge at the pad pin, "
                           "so the slack at the pins equals the slack that sign-off reads from them.")
    else:
        lines += paragraph("With ideal clocks the slack at the pins equals the slack that sign-off "
                           "reads from the constraints.")

    number = 3
    for interface, boards in INTERFACES:
        if interface not in tables:
            continue
        title_text = "Asynchronous pins" if interface == "Asynchronous" else f"{interface} interface"
        lines += heading(f"{number}. {title_text}", "=")
        for block in interface_text(interface, boards, clock_ports):
            lines += block
        several_modes = len({board.mode for board in boards}) > 1
        header = ["Port"] + (["Mode"] if several_modes else []) + ["Dir", "Check", "Edges", "Budget"]
        for corner in corners:
            short = corner.split("_")[0]
            header += [f"Used, {short}", f"Slack, {short}"]
            if differs:
                header += [f"Sign-off, {short}"]
        body = []
        for (port, direction, mode, check), entry in tables[interface].items():
            timed = [entry.get(corner) for corner in corners]
            first = next((row for row in timed if row is not None), None)
            cells = [f"``{port}``"] + ([mode] if several_modes else [])
            cells += [direction, CHECK_TEXT.get(check, check), edges_text(first and first["edges"], clock_ports),
                      figure(first and first.get("limit_budget"))]
            for row in timed:
                cells += [figure(row and row["used"]), figure(row and row.get("limit_slack"))]
                if differs:
                    cells += [figure(row and row["slack"])]
            body.append(cells)
        lines += simple_table(header, body) + [""]
        number += 1

    if others:
        lines += heading(f"{number}. Other checks", "=")
        lines += paragraph("The timer also found the checks below at these ports, which no budget "
                           "above covers. They are listed with their slack, and each must be met.")
        body = [[f"``{row['port']}``", row["check"], row["corner"], figure(row["arrival"]),
                 figure(row["required"]), figure(row["slack"])] for row in others]
        lines += simple_table(["Port", "Check", "Corner", "Arrival", "Required", "Slack"], body) + [""]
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
    notes.append("The clock inputs and ``test_mode`` are not board paths and are left to sign-off, "
                 "as are ``scan_en`` and ``scan_in`` in the ``func`` mode, where scan is off.")
    notes.append("No least delay of the asynchronous pins is checked, because the constraints make "
                 "their hold paths false.")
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
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText summary to write")
    parser.add_argument("--title", default="Board timing summary")
    parser.add_argument("--run", default="", help="name of the run that built the layout")
    parser.add_argument("--trial", action="store_true", help="the run is a trial, not a release run")
    parser.add_argument("--command", default="make board-timing", help="command that writes the summary")
    parser.add_argument("--run-table", type=Path, default=PROJECT_DIR / "runs" / "runs.rst")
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

    constraints = {mode["name"]: {"own": list(mode["sdc"]), "overlay": []} for mode in configuration["mode"]}
    for item in arguments.sdc:
        mode, _, path = item.partition("=")
        constraints.setdefault(mode, {"own": [], "overlay": []})["own"] = [os.path.abspath(path)]
    for item in arguments.overlay:
        mode, _, path = item.partition("=")
        if mode not in constraints:
            raise BoardTimingError(f"overlay {path} is for mode {mode}, which has no constraints")
        constraints[mode]["overlay"].append(os.path.abspath(path))
    for mode, files in constraints.items():
        for path in files["own"] + files["overlay"]:
            if not (PROJECT_DIR / path).is_file():
                raise BoardTimingError(f"mode {mode}: no constraints {path}")
    layout = arguments.def_file or arguments.netlist
    if not layout.is_file():
        raise BoardTimingError(f"no layout {layout}")
    arguments.layout_hash = file_hash(layout)
    arguments.run_description = run_description(arguments.run_table, arguments.run)
    modes = sorted({board.mode for _, boards in INTERFACES for board in boards})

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
            if mode not in constraints:
                raise BoardTimingError(f"mode {mode} has no constraints in {arguments.config}")
            sessions.append((role, corner, mode, spef))

    if not arguments.reports_only:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(run_session, arguments, configuration, role, mode, constraints[mode], spef)
                       for role, corner, mode, spef in sessions]
            errors = [future.exception() for future in futures if future.exception()]
        if errors:
            raise errors[0]

    sections = {}
    for role, corner, mode, _ in sessions:
        conditions, rows = parse_report(report_path(arguments.work, corner, mode), corner, mode)
        conditions["sdc"] = [display_path(PROJECT_DIR / path)
                             for path in constraints[mode]["own"] + constraints[mode]["overlay"]]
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
