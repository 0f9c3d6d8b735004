#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# io_currents.py : I/O supply current of the output pads by side
# ---------------------------------------------------------------------------
"""Mean current that the output pads draw from IOVDD and return through
IOVSS on each side of the die, in each timing mode, against the DC limit of
the side's own I/O supply pads."""

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

SIDES = ("west", "north", "east", "south")

# Transitions of each output pad per period of a clock, worst case. In func
# the TDM outputs may change at every falling edge of bclk and spi_miso at
# every falling edge of sclk, irq is a level and the scan outputs are held
# low by test_mode. In shift every output follows a flip-flop of a scan
# chain, so each may change at every shift cycle.
ACTIVITY = {
    "func": [("tdm_mic_out", "bclk", 1.0),
             ("tdm_dac_out", "bclk", 1.0),
             ("spi_miso", "sclk", 1.0),
             ("irq", None, 0.0),
             ("scan_out*", None, 0.0)],
    "shift": [("*", "clk", 1.0)],
}

SUPPLY_PINS = {"IOVDD": "iovdd", "IOVSS": "iovss"}


class InputError(Exception):
    pass


# ===========================================================================
# Bond table
# ===========================================================================
def read_bond_table(path):
    """Every pad of the bond table: lead, signal, kind, side and cell."""
    lines = Path(path).read_text().splitlines()
    start = next((number for number, line in enumerate(lines)
                  if line.startswith(".. table:: Bond table")), None)
    if start is None:
        raise InputError(f"{path}: no bond table")
    rules = 0
    pads = []
    for number, line in enumerate(lines[start + 1:], start + 2):
        text = line.strip()
        if not text:
            if rules == 0:
                continue
            break
        if set(text) <= {"=", " "}:
            rules += 1
            if rules == 3:
                break
            continue
        if rules < 2:
            continue
        words = re.split(r"\s{2,}", text)
        try:
            if len(words) != 7 or words[3] not in SIDES:
                raise ValueError
            pads.append({"lead": int(words[0]), "signal": words[1], "kind": words[2].split(",")[0],
                         "side": words[3], "cell": words[4], "x": float(words[5]), "y": float(words[6])})
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line of the bond table: {text}") from None
    if rules != 3:
        raise InputError(f"{path}: the bond table does not end")
    if not pads:
        raise InputError(f"{path}: the bond table has no pad")
    return pads


# ===========================================================================
# Liberty
# ===========================================================================
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(words, position):
    """One group body after its '{', as attributes, complex attributes and
    groups, and the position after its '}'."""
    group = {"attributes": {}, "complex": {}, "groups": []}
    while position < len(words):
        word = words[position]
        if word == "}":
            return group, position + 1
        name = word
        if words[position + 1] == ":":
            end = words.index(";", position + 2)
            group["attributes"][name] = " ".join(words[position + 2:end]).strip('"')
            position = end + 1
        elif words[position + 1] == "(":
            end = words.index(")", position + 2)
            arguments = [word.strip('"') for word in words[position + 2:end] if word != ","]
            position = end + 1
            if position < len(words) and words[position] == "{":
                child, position = parse_group(words, position + 1)
                child.update({"type": name, "arguments": arguments})
                group["groups"].append(child)
            else:
                group["complex"].setdefault(name, []).append(arguments)
                if position < len(words) and words[position] == ";":
                    position += 1
        else:
            raise InputError(f"Liberty: unexpected '{word}' after '{name}'")
    raise InputError("Liberty: a group does not end")


def read_liberty(path):
    words = tokens(Path(path).read_text())
    if len(words) < 5 or words[0] != "library" or words[4] != "{":
        raise InputError(f"{path}: no library group")
    library, _ = parse_group(words, 5)
    library["name"] = words[2].strip('"')
    return library


def children(group, kind, name=None):
    return [child for child in group["groups"]
            if child["type"] == kind and (name is None or child["arguments"][:1] == [name])]


def unit_value(text, units, path, what):
    found = re.fullmatch(r"\s*([\d.eE+-]+)\s*([a-zA-Z]+)\s*", text or "")
    if not found or found.group(2).lower() not in units:
        raise InputError(f"{path}: {what} unit '{text}' is not read")
    return float(found.group(1)) * units[found.group(2).lower()]


def table_values(group):
    rows = [[float(value) for value in row.split(",")] for row in group["complex"]["values"][0]]
    first = [float(value) for value in group["complex"]["index_1"][0][0].split(",")]
    second = [float(value) for value in group["complex"]["index_2"][0][0].split(",")]
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise InputError("Liberty: a table does not match its indices")
    return first, second, rows


def interpolate(points, values, at):
    if not points[0] <= at <= points[-1]:
        raise InputError(f"{at:g} lies outside the table's {points[0]:g} to {points[-1]:g}")
    for index in range(len(points) - 1):
        low, high = points[index], points[index + 1]
        if low <= at <= high:
            share = (at - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


class PadLiberty:
    """I/O supply voltage, and energy and leakage of the output pad cells
    that the I/O supply gives, of one corner."""

    def __init__(self, path):
        self.path = path
        self.library = read_liberty(path)
        attributes = self.library["attributes"]
        self.volt = unit_value(attributes.get("voltage_unit"), {"v": 1.0, "mv": 1e-3}, path, "voltage")
        load = self.library["complex"].get("capacitive_load_unit", [[None, None]])[0]
        self.farad = unit_value(f"{load[0]} {load[1]}", {"pf": 1e-12, "ff": 1e-15}, path, "capacitance")
        self.watt = unit_value(attributes.get("leakage_power_unit"),
                               {"pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3}, path, "leakage")
        # Internal energy is in units of capacitance times voltage squared
        self.joule = self.farad * self.volt ** 2
        supplies = {arguments[0]: float(arguments[1]) for arguments in self.library["complex"].get("voltage_map", [])}
        if "iovdd" not in supplies:
            raise InputError(f"{path}: no voltage_map for iovdd")
        self.iovdd = supplies["iovdd"] * self.volt

    def cell(self, name):
        found = children(self.library, "cell", name)
        if not found:
            raise InputError(f"{self.path}: no cell {name}")
        return found[0]

    def output_energy(self, name, load):
        """Largest internal energy per rise and per fall drawn from iovdd at
        the load, over the input slews of the tables, in J."""
        energies = {}
        for pin in children(self.cell(name), "pin"):
            if pin["attributes"].get("direction") != "output":
                continue
            for power in children(pin, "internal_power"):
                if power["attributes"].get("related_pg_pin") != "iovdd":
                    continue
                for kind in ("rise_power", "fall_power"):
                    table = children(power, kind)
                    if not table:
                        continue
                    slews, loads, rows = table_values(table[0])
                    try:
                        value = max(interpolate(loads, row, load / self.farad) for row in rows)
                    except InputError as error:
                        raise InputError(f"{self.path}: {name} {kind} at {load * 1e12:g} pF: {error}") from None
                    energies[kind] = value * self.joule
        if set(energies) != {"rise_power", "fall_power"}:
            raise InputError(f"{self.path}: {name} has no rise and fall energy on iovdd")
        return energies["rise_power"], energies["fall_power"]

    def leakage(self, name):
        """Leakage power on iovdd with no state condition, in W."""
        for group in children(self.cell(name), "leakage_power"):
            if group["attributes"].get("related_pg_pin") == "iovdd" and "when" not in group["attributes"]:
                return float(group["attributes"]["value"]) * self.watt
        raise InputError(f"{self.path}: {name} has no leakage on iovdd")


# ===========================================================================
# LEF: DC limit of the supply pads
# ===========================================================================
def read_current_densities(path):
    """DCCURRENTDENSITY AVERAGE of each routing layer, in A per um."""
    limits = {}
    kinds = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and layer:
            kinds[layer] = words[1]
        elif words[0] == "DCCURRENTDENSITY" and layer and words[1] == "AVERAGE":
            limits[layer] = float(words[2]) * 1e-3
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    routing = {name: value for name, value in limits.items() if kinds.get(name) == "ROUTING"}
    if not routing:
        raise InputError(f"{path}: no DCCURRENTDENSITY of a routing layer")
    return routing


def read_edge_pin(path, macro, pin):
    """Shapes of the pin that touch the pad cell's outer edge (y = 0), where
    the bond pad joins it, as (layer, width) pairs."""
    shapes = []
    inside = in_pin = False
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1:2] == [macro]
        elif inside and words[0] == "PIN":
            in_pin = words[1:2] == [pin]
        elif inside and in_pin and words[0] == "LAYER":
            layer = words[1]
        elif inside and in_pin and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if min(y0, y1) == 0.0:
                shapes.append((layer, abs(x1 - x0)))
        elif inside and words[0] == "END" and words[1:2] == [pin]:
            in_pin = False
    if not shapes:
        raise InputError(f"{path}: {macro} has no {pin} shape at its outer edge")
    return shapes


def pad_limit(io_lef, densities, macro, pin):
    total = 0.0
    for layer, width in read_edge_pin(io_lef, macro, pin):
        if layer not in densities:
            raise InputError(f"{macro} {pin}: no DC current limit for {layer}")
        total += width * densities[layer]
    return total


# ===========================================================================
# Locked limits: board load and clock periods
# ===========================================================================
def first_value(entries, name, mode, key):
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if fnmatch.fnmatchcase(name, entry["name"]) and key in entry:
            return entry[key]
    return None


def activity(limits, port, mode):
    """Transitions per second of an output in a mode."""
    for pattern, clock, per_period in ACTIVITY[mode]:
        if not fnmatch.fnmatchcase(port, pattern):
            continue
        if clock is None:
            return 0.0
        period = first_value(limits["timing"].get("clock", []), clock, mode, "period_ns")
        if period is None:
            raise InputError(f"the limits give no period of {clock} in {mode}")
        return per_period / (period * 1e-9)
    raise InputError(f"{port}: no activity is known in {mode}")


# ===========================================================================
# Currents
# ===========================================================================
def pad_current(library, cell, load, rate):
    """Mean IOVDD current of an output pad that makes rate transitions a
    second into the load, half of them rising: the load's charge, the
    cell's own energy and its leakage."""
    rise, fall = library.output_energy(cell, load)
    return (load * library.iovdd * rate / 2
            + (rise + fall) * rate / 2 / library.iovdd
            + library.leakage(cell) / library.iovdd)


def main():
    parser = argparse.ArgumentParser(description="I/O supply current of the output pads by side.")
    parser.add_argument("--pinout", required=True, help="pinout document with the bond table")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty of the I/O library, a corner each")
    parser.add_argument("--io-lef", required=True, help="LEF of the I/O library")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the current densities")
    parser.add_argument("--limits", required=True, help="locked limits with board loads and clock periods")
    arguments = parser.parse_args()

    try:
        for path in [arguments.pinout, arguments.io_lef, arguments.tech_lef, arguments.limits] + arguments.liberty:
            if not Path(path).is_file():
                raise InputError(f"no {path}")
        pads = read_bond_table(arguments.pinout)
        libraries = [PadLiberty(path) for path in arguments.liberty]
        densities = read_current_densities(arguments.tech_lef)
        with open(arguments.limits, "rb") as stream:
            limits = tomllib.load(stream)
        supplies = {}
        for signal, pin in SUPPLY_PINS.items():
            cells = {pad["cell"] for pad in pads if pad["signal"] == signal}
            if len(cells) > 1:
                raise InputError(f"{signal} pads of more than one cell: {' '.join(sorted(cells))}")
            if cells:
                supplies[signal] = pad_limit(arguments.io_lef, densities, cells.pop(), pin)
        outputs = [pad for pad in pads if pad["kind"] == "output"]
        if not outputs:
            raise InputError(f"{arguments.pinout}: the bond table has no output pad")
    except (InputError, OSError, KeyError, IndexError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        print("io currents: FAIL")
        return 1

    failures = []
    print("io currents")
    for signal, limit in supplies.items():
        print(f"{signal} pad DC limit: {limit * 1e3:.0f} mA")
    for library in libraries:
        print(f"corner {library.library['name']}: IOVDD {library.iovdd:.2f} V")

    # Each output pad alone
    print(f"{'lead':>4} {'signal':12} {'side':6} {'mode':6} {'load':>6} {'toggle':>10} "
          + " ".join(f"{library.library['name'].split('_')[2]:>10}" for library in libraries))
    for mode in ACTIVITY:
        for pad in sorted(outputs, key=lambda pad: pad["lead"]):
            try:
                load = first_value(limits["timing"].get("port", []), pad["signal"], mode, "load_ff")
                if load is None:
                    raise InputError("the limits give no board load")
                rate = activity(limits, pad["signal"], mode)
                currents = [pad_current(library, pad["cell"], load * 1e-15, rate) for library in libraries]
            except InputError as error:
                failures.append(f"{pad['signal']} in {mode}: {error}")
                continue
            print(f"{pad['lead']:4d} {pad['signal']:12} {pad['side']:6} {mode:6} {load / 1e3:4.1f}pF "
                  f"{rate / 1e6:6.3f} MHz " + " ".join(f"{current * 1e6:7.1f} uA" for current in currents))
    for library in libraries:
        for cell in sorted({pad["cell"] for pad in outputs}):
            for load in sorted({first_value(limits["timing"].get("port", []), pad["signal"], mode, "load_ff")
                                for pad in outputs for mode in ACTIVITY} - {None}):
                try:
                    rise, fall = library.output_energy(cell, load * 1e-15)
                    leakage = library.leakage(cell)
                except InputError as error:
                    failures.append(str(error))
                    continue
                print(f"{library.library['name']}: {cell} at {load / 1e3:g} pF draws {rise * 1e12:.2f} pJ "
                      f"a rise and {fall * 1e12:.2f} pJ a fall from iovdd, leakage {leakage * 1e12:.0f} pW")

    # Each side
    print(f"{'side':6} {'mode':6} {'corner':30} {'outputs':>7} {'current':>10} {'IOVDD':>5} "
          f"{'IOVSS':>5} {'limit':>9} {'use':>8}")
    results = []
    for side in SIDES:
        counts = {signal: sum(1 for pad in pads if pad["side"] == side and pad["signal"] == signal)
                  for signal in SUPPLY_PINS}
        side_outputs = [pad for pad in outputs if pad["side"] == side]
        if not side_outputs:
            print(f"{side:6} no output pad")
            continue
        missing = [signal for signal, count in counts.items() if count == 0]
        if missing:
            failures.append(f"{side}: {' and '.join(missing)} has no pad on the side of "
                            f"{len(side_outputs)} output pads")
            continue
        limit = min(counts[signal] * supplies[signal] for signal in SUPPLY_PINS)
        for mode in ACTIVITY:
            for library in libraries:
                total = 0.0
                try:
                    for pad in side_outputs:
                        load = first_value(limits["timing"].get("port", []), pad["signal"], mode, "load_ff")
                        if load is None:
                            raise InputError(f"{pad['signal']}: the limits give no board load in {mode}")
                        total += pad_current(library, pad["cell"], load * 1e-15,
                                             activity(limits, pad["signal"], mode))
                except InputError as error:
                    failures.append(str(error))
                    continue
                use = total / limit
                results.append((side, mode, library, total, use))
                print(f"{side:6} {mode:6} {library.library['name']:30} {len(side_outputs):7d} "
                      f"{total * 1e6:7.1f} uA {counts['IOVDD']:5d} {counts['IOVSS']:5d} "
                      f"{limit * 1e3:6.0f} mA {use * 100:7.4f}%")
                if not math.isfinite(total) or total > limit:
                    failures.append(f"{side} {mode}: {total * 1e3:.3f} mA exceeds the "
                                    f"{limit * 1e3:.0f} mA of its I/O supply pads")

    for side in SIDES:
        worst = max((result for result in results if result[0] == side), key=lambda result: result[3], default=None)
        if worst:
            print(f"worst {side}: {worst[1]} at {worst[2].library['name']}, {worst[3] * 1e3:.3f} mA, "
                  f"{worst[4] * 100:.4f}% of the limit, margin {1 / worst[4]:.0f} times")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("io currents: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
