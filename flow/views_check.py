#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_check.py : read-back results of the hand-off views
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD": "POWER", "IOVDD": "POWER", "VSS": "GROUND", "IOVSS": "GROUND"}

# Bond pad centres are compared to a nanometre
POSITION_TOLERANCE = 0.001

# Side of the kit's bond pad, whose opening the abstract leaves free
BOND_PAD_UM = 70.0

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
        flat = arcs.get(corner, {})
        for port in sorted(set(model) | set(flat)):
            if port in model and port in flat:
                difference = model[port] - flat[port]
                record.item(f"arc {corner} {port}", abs(difference) <= arc_margin,
                            f"model {model[port]:.3f} ns, flat {flat[port]:.3f} ns, "
                            f"difference {difference:+.3f} (at most {arc_margin:g})")
            else:
                record.item(f"arc {corner} {port}", False, "arrival missing in the model or in flat timing")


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
    parser.add_argument("--run", default="", help="run that built the layout")
    parser.add_argument("--layout", default="", help="database the views were written from")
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
        figures = report.get("figures", {})
        verdict = report.get("verdict", "?")
    except (OSError, ValueError) as error:
        figures, verdict = {}, f"unreadable ({error})"

    check_lef(record, work, bonds, die)
    check_gds(record, views / "afc_chip.gds", die)
    check_timing(record, work, args.corners, args.modes, figures, (args.setup_margin, args.hold_margin))
    check_models(record, work, args.corners, bonds, flat_arrivals(work, args.corners), args.arc_margin)

    heading = [
        f"views check of {views}",
        f"layout {args.run or '?'} ({args.layout}), sign-off figures from {args.signoff_report} ({verdict})",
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
