#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_check.py : read-back results of the hand-off views
# ---------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

SUPPLIES = {"VDD": "POWER", "IOVDD": "POWER", "VSS": "GROUND", "IOVSS": "GROUND"}

# Bond pad centres are compared to a nanometre
POSITION_TOLERANCE = 0.001

# Side of the kit's bond pad, whose opening the abstract leaves free
BOND_PAD_UM = 70.0

PROJECT_DIR = Path(__file__).resolve().parent.parent

# Messages of a read that matched nothing, linked nothing or dropped
# parasitics
UNMATCHED = re.compile(r"^Warning.*(not found|does nothing|no .* matched|unknown)", re.I)


class Record:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, text):
        self.lines.append(f"{'PASS' if ok else 'FAIL'}  {name:<28} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def log_lines(path):
    try:
        return Path(path).read_text(errors="replace").splitlines()
    except OSError:
        return []


def matches(lines, pattern):
    return [match for match in (re.match(pattern, line) for line in lines) if match]


# ===========================================================================
# Pinout
# ===========================================================================
def read_bond_table(path):
    """Pad name and bond pad centre of each lead, from the pinout document."""
    bonds = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 6 and words[0].isdigit() and re.fullmatch(r"[\d.]+", words[-1]):
            bonds.append((words[1], float(words[-2]), float(words[-1])))
    return bonds


# ===========================================================================
# Checks
# ===========================================================================
def check_lef(record, work, bonds, die):
    lines = log_lines(work / "check_lef.log")
    summary = matches(lines, r"views lef: size (\S+) (\S+) pins (\d+) signal (\d+) supply (\d+) ports (\d+)")
    if not summary:
        record.item("lef read", False, f"no result in {work / 'check_lef.log'}")
        return
    width, height, pins, signals, supplies, ports = summary[0].groups()
    size_ok = abs(float(width) - die[0]) < POSITION_TOLERANCE and abs(float(height) - die[1]) < POSITION_TOLERANCE
    record.item("lef outline", size_ok, f"{width} x {height} um, die {die[0]:g} x {die[1]:g}")

    expected_signals = len([name for name, _, _ in bonds if name not in SUPPLIES])
    expected_supplies = len({name for name, _, _ in bonds if name in SUPPLIES})
    record.item("lef pins", int(signals) == expected_signals and int(supplies) == expected_supplies
                and int(ports) == len(bonds),
                f"{pins} pins ({signals} signal, {supplies} supply), {ports} ports; "
                f"pinout {expected_signals} signal, {expected_supplies} supply, {len(bonds)} bond pads")

    found = {}
    for match in matches(lines, r"views lef port: (\S+) (\S+) (\S+) (\S+) (\S+)"):
        name, use, layer, x, y = match.groups()
        found.setdefault(name, []).append((use, layer, float(x), float(y)))
    misplaced = []
    for name, x, y in bonds:
        shapes = found.get(name, [])
        use = SUPPLIES.get(name, "SIGNAL")
        if not any(shape[0] == use and abs(shape[2] - x) < POSITION_TOLERANCE
                   and abs(shape[3] - y) < POSITION_TOLERANCE for shape in shapes):
            misplaced.append(f"{name}@{x:g},{y:g}")
    unknown = sorted(set(found) - {name for name, _, _ in bonds})
    layers = sorted({shape[1] for shapes in found.values() for shape in shapes})
    record.item("lef pads", not misplaced and not unknown,
                f"{len(bonds) - len(misplaced)} of {len(bonds)} bond pads at their centre with their use, "
                f"on {', '.join(layers) or 'no layer'}"
                + (f"; missing {' '.join(misplaced[:4])}" if misplaced else "")
                + (f"; not in the pinout {' '.join(unknown[:4])}" if unknown else ""))

    blocked = {match.group(1): float(match.group(2)) for match in matches(lines, r"views lef blocked: (\S+) (\S+)")}
    die_area = die[0] * die[1]
    pad_layers = {shape[1] for shapes in found.values() for shape in shapes}
    opened = {layer: die_area - area for layer, area in blocked.items()}
    pad_area = len(bonds) * BOND_PAD_UM ** 2
    blocked_ok = bool(blocked) and all(
        abs(opened[layer] - (pad_area if layer in pad_layers else 0.0)) < 1.0 for layer in blocked)
    record.item("lef blockages", blocked_ok,
                f"{len(blocked)} layers blocked over the die; open "
                + ", ".join(f"{layer} {opened[layer]:.0f} um2" for layer in blocked if opened[layer] > 0.5))


def check_gds(record, gds, die):
    try:
        import klayout.db as db
    except ImportError as error:
        record.item("gds read", False, f"KLayout's module is missing: {error}")
        return
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        record.item("gds read", False, str(error).splitlines()[0])
        return
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if tops else None
    ok = tops == ["afc_chip"] and box is not None and abs(box.width() - die[0]) < 0.5 and abs(box.height() - die[1]) < 0.5
    record.item("gds read", ok, f"top cells {', '.join(tops) or 'none'}, "
                f"{box.width() if box else 0:.3f} x {box.height() if box else 0:.3f} um, "
                f"{layout.layers()} layers, {layout.cells()} cells")


def check_models(record, work, corners, bonds, arcs, arc_margin):
    """Each corner's model against flat timing; returns the model's output
    arrivals of each corner."""
    models = {}
    signals = len([name for name, _, _ in bonds if name not in SUPPLIES])
    for corner in corners:
        lines = log_lines(work / f"check_liberty_{corner}.log")
        summary = matches(lines, r"views liberty \S+: pins (\d+) arcs (\d+) checks (\d+) pins_with_arcs (\d+)")
        if not summary:
            record.item(f"liberty {corner}", False, f"no result in check_liberty_{corner}.log")
            continue
        pins, arc_sets, checks, related = (int(value) for value in summary[0].groups())
        record.item(f"liberty {corner}", pins == signals and arc_sets > 0 and checks > 0,
                    f"cell afc_chip, {pins} pins (pinout {signals}), {arc_sets} arcs of which {checks} checks, "
                    f"{related} pins with arcs")
        model = {match.group(1): float(match.group(2))
                 for match in matches(lines, r"views arrival model \S+: (\S+) (\S+)")}
        models[corner] = model
        flat = arcs.get(corner, {})
        for port in sorted(set(model) | set(flat)):
            if port in model and port in flat:
                difference = model[port] - flat[port]
                record.item(f"arc {corner} {port}", abs(difference) <= arc_margin,
                            f"model {model[port]:.3f} ns, flat {flat[port]:.3f} ns, "
                            f"difference {difference:+.3f} (at most {arc_margin:g})")
            else:
                record.item(f"arc {corner} {port}", False, "arrival missing in the model or in flat timing")
    return models


def model_periods(path):
    """Minimum period of each clock pin of a timing model, or None when the
    file cannot be read."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError:
        return None
    periods = {}
    pin = None
    for line in text.splitlines():
        words = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', words)
        if match:
            pin = match.group(1)
        elif re.match(r"timing_type\s*:\s*minimum_period\s*;", words):
            periods.setdefault(pin, None)
        elif pin in periods and periods[pin] is None:
            match = re.match(r'values\("([-\d.eE+]+)"\)', words)
            if match:
                periods[pin] = float(match.group(1))
    return periods


def check_model_corners(record, views, models, max_rc, min_rc):
    """The fast model must carry the fast corner's delays. One written with
    several corners loaded can take slow figures, which hide hold misses
    above it. Both arrivals of a port start at the same clock edge."""
    slow, fast = models.get(max_rc, {}), models.get(min_rc, {})
    ports = sorted(set(slow) | set(fast))
    if not ports:
        record.item("arc corners", False, f"no model arrivals of {max_rc} and {min_rc} to compare")
    for port in ports:
        if port not in slow or port not in fast:
            record.item(f"arc corners {port}", False, f"arrival missing in the model of {max_rc} or {min_rc}")
            continue
        difference = slow[port] - fast[port]
        record.item(f"arc corners {port}", difference > 0.0,
                    f"model {max_rc} {slow[port]:.3f} ns, {min_rc} {fast[port]:.3f} ns, "
                    f"fast earlier by {difference:+.3f}")

    slow = model_periods(views / f"afc_chip_{max_rc}.lib")
    fast = model_periods(views / f"afc_chip_{min_rc}.lib")
    if not slow or not fast:
        record.item("period corners", False, f"no minimum period read from the models of {max_rc} and {min_rc}")
        return
    for pin in sorted(set(slow) | set(fast)):
        if slow.get(pin) is None or fast.get(pin) is None:
            record.item(f"period corners {pin}", False, f"minimum period missing in the model of {max_rc} or {min_rc}")
            continue
        difference = slow[pin] - fast[pin]
        record.item(f"period corners {pin}", difference > 0.0,
                    f"minimum period {max_rc} {slow[pin]:.3f} ns, {min_rc} {fast[pin]:.3f} ns, "
                    f"fast shorter by {difference:+.3f}")


def check_timing(record, work, corners, modes, figures, margins):
    for mode in modes:
        for corner in corners:
            lines = log_lines(work / f"check_timing_{mode}_{corner}.log")
            name = f"sta {mode} {corner}"
            result = matches(lines, r"views timing \S+ \S+: setup (\S+) hold (\S+)")
            unmatched = [line.strip() for line in lines if UNMATCHED.match(line)]
            if not result:
                errors = [line.strip() for line in lines if line.startswith("Error")]
                record.item(name, False, errors[0] if errors else f"no result in check_timing_{mode}_{corner}.log")
                continue
            setup, hold = (float(value) for value in result[0].groups())
            reference = [figures.get(f"{side}_slack_{mode}_{corner}_ns") for side in ("setup", "hold")]
            if None in reference:
                record.item(name, False, f"setup {setup:.3f} hold {hold:.3f} ns; sign-off has no figure to compare")
            else:
                differences = [setup - reference[0], hold - reference[1]]
                record.item(name, all(abs(value) <= margin for value, margin in zip(differences, margins)),
                            f"setup {setup:.3f} (sign-off {reference[0]:.3f}, {differences[0]:+.3f}), "
                            f"hold {hold:.3f} (sign-off {reference[1]:.3f}, {differences[1]:+.3f}) ns")
            record.item(f"names {mode} {corner}", not unmatched,
                        f"afc_chip_{mode}.sdc and the parasitics on the netlist: "
                        + (f"{len(unmatched)} unmatched, first: {unmatched[0][:120]}" if unmatched
                           else "every object matched"))


# ===========================================================================
# Parasitics
# ===========================================================================
def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def unit(words, scales):
    """Value of a SPEF unit line in the base unit of its kind."""
    return float(words[1]) * scales[words[2].upper()]


def spef_totals(path):
    """Net count, total capacitance (pF) and total resistance (ohm) of a
    SPEF, each value taken with the unit of the file's own header."""
    c_unit = r_unit = None
    nets = 0
    capacitance = resistance = 0.0
    in_resistance = False
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                c_unit = unit(line.split(), {"PF": 1.0, "FF": 1e-3})
            elif line.startswith("*R_UNIT"):
                r_unit = unit(line.split(), {"OHM": 1.0, "KOHM": 1e3})
            elif line.startswith("*D_NET"):
                nets += 1
                capacitance += float(line.split()[2])
            elif line.startswith("*RES"):
                in_resistance = True
            elif line.startswith("*END"):
                in_resistance = False
            elif in_resistance:
                words = line.split()
                if len(words) == 4:
                    resistance += float(words[3])
    if c_unit is None or r_unit is None:
        raise ValueError("no *C_UNIT or *R_UNIT line")
    return {"c_unit": c_unit, "nets": nets, "c": capacitance * c_unit, "r": resistance * r_unit}


def check_parasitics(record, views, corners, spef_dir, max_rc, min_rc):
    """Each view's SPEF is sign-off's extraction of its corner, and the
    slow corner's RC is larger than the fast corner's."""
    totals = {}
    for corner in corners:
        view = views / f"afc_chip_{corner}.spef"
        source = spef_dir / f"{corner}.spef"
        name = f"spef {corner}"
        if not view.is_file() or not source.is_file():
            record.item(name, False, f"{view if not view.is_file() else source} is missing")
            continue
        same = file_hash(view) == file_hash(source)
        try:
            totals[corner] = spef_totals(view)
        except (ValueError, IndexError, KeyError) as error:
            record.item(name, False, f"{view}: {error}")
            continue
        figures = totals[corner]
        record.item(name, same and figures["nets"] > 0,
                    f"{'the same as' if same else 'differs from'} {source}; {figures['nets']} nets, "
                    f"C unit {figures['c_unit']:g} pF, C {figures['c']:.2f} pF, R {figures['r'] / 1e3:.1f} kohm")

    if max_rc not in totals or min_rc not in totals:
        record.item("spef rc", False, f"no totals of {max_rc} and {min_rc} to compare")
        return
    high, low = totals[max_rc], totals[min_rc]
    differs = file_hash(views / f"afc_chip_{max_rc}.spef") != file_hash(views / f"afc_chip_{min_rc}.spef")
    ok = differs and high["c"] > low["c"] and high["r"] >= low["r"]
    record.item("spef rc", ok,
                f"{max_rc} against {min_rc}: C {high['c']:.2f} to {low['c']:.2f} pF "
                f"(ratio {high['c'] / low['c'] if low['c'] else float('inf'):.3f}), "
                f"R {high['r'] / 1e3:.1f} to {low['r'] / 1e3:.1f} kohm"
                + ("" if differs else "; the two files are the same"))


# ===========================================================================
# Layout
# ===========================================================================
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


def check_layout(record, def_file, report):
    """SHA-256 of the layout's DEF, which sign-off's report must list among
    its inputs, or None."""
    if not def_file or not Path(def_file).is_file():
        record.item("layout", False, f"no DEF {def_file or '(none given)'}, so the layout is not identified")
        return None
    digest = file_hash(def_file)
    inputs = report.get("inputs", {})
    listed = {value for key, value in inputs.items() if key.endswith(".def")}
    record.item("layout", digest in listed,
                f"DEF SHA-256 {digest[:16]}, "
                + ("read by sign-off" if digest in listed
                   else "not among the DEF read by sign-off" if listed else "sign-off's report lists no DEF"))
    return digest


def flat_arrivals(work, corners):
    """Latest output arrivals of flat timing under the model's constraints."""
    arrivals = {}
    for corner in corners:
        for match in matches(log_lines(work / f"check_timing_model_{corner}.log"),
                             r"views arrival model \S+: (\S+) (\S+)"):
            arrivals.setdefault(corner, {})[match.group(1)] = float(match.group(2))
    return arrivals


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Read-back record of the hand-off views")
    parser.add_argument("--views", required=True, help="views folder")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--signoff-report", required=True, help="report.json of sign-off's last whole run")
    parser.add_argument("--pinout", required=True, help="pinout document with the bond table")
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--arc-margin", type=float, required=True)
    parser.add_argument("--spef-dir", type=Path, required=True, help="sign-off's folder of CORNER.spef")
    parser.add_argument("--max-rc", required=True, help="corner of maximum RC")
    parser.add_argument("--min-rc", required=True, help="corner of minimum RC")
    parser.add_argument("--run", default="", help="run that built the layout")
    parser.add_argument("--layout", default="", help="database the views were written from")
    parser.add_argument("--def", dest="def_file", default="", help="DEF of the same layout")
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    work = views / "work"
    die = (args.die[2] - args.die[0], args.die[3] - args.die[1])
    record = Record()

    bonds = read_bond_table(args.pinout)
    record.item("pinout", len(bonds) == 48, f"{len(bonds)} bond pads in {args.pinout}")

    try:
        report = json.loads(Path(args.signoff_report).read_text())
        verdict = report.get("verdict", "?")
    except (OSError, ValueError) as error:
        report, verdict = {}, f"unreadable ({error})"
    figures = report.get("figures", {})

    digest = check_layout(record, args.def_file, report)
    check_lef(record, work, bonds, die)
    check_gds(record, views / "afc_chip.gds", die)
    check_parasitics(record, views, args.corners, args.spef_dir, args.max_rc, args.min_rc)
    check_timing(record, work, args.corners, args.modes, figures, (args.setup_margin, args.hold_margin))
    models = check_models(record, work, args.corners, bonds, flat_arrivals(work, args.corners), args.arc_margin)
    check_model_corners(record, views, models, args.max_rc, args.min_rc)

    commit = checkout_commit()
    heading = [
        f"views check of {views}",
        f"run {args.run}, which built the layout" if args.run else "no run record names this build",
        f"layout {args.layout}, DEF {args.def_file or '?'} (SHA-256 {digest or 'not known'})",
        f"checkout at commit {commit}" if commit else "commit not known, no git checkout",
        f"sign-off figures from {args.signoff_report} ({verdict}), parasitics from {args.spef_dir}",
        f"margins: setup {args.setup_margin:g} ns, hold {args.hold_margin:g} ns, arc {args.arc_margin:g} ns",
        "",
    ]
    closing = f"views check: {record.passed} passed, {record.failed} failed"
    text = "\n".join(heading + record.lines + ["", closing]) + "\n"
    Path(args.record).write_text(text)
    print(text, end="")
    return 1 if record.failed else 0


if __name__ == "__main__":
    sys.exit(main())
