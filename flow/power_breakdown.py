#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py : workload power by class, unit, gate and register
# ---------------------------------------------------------------------------

import argparse
import collections
import csv
import json
import os
import re
import statistics
import subprocess
import sys
import textwrap
from pathlib import Path

UNITS = ("lane0", "lane1", "lane2", "lane3", "history", "notch_bank", "shifter", "howl_detect",
         "step_unit", "sequencer", "csr", "spi_if", "tdm_if", "clock root", "pads", "other")
COLUMNS = (("tree", "Tree"), ("gates", "Gates"), ("register_clock", "Register clock"),
           ("register_data", "Register data"), ("logic", "Logic"), ("sram", "SRAM"), ("pads", "Pads"),
           ("leakage", "Leakage"))
CLASSES = {"tree": "Clock tree buffers, inverters and multiplexers", "gates": "Clock gates",
           "register_clock": "Register clock pins (flip-flop internal power)",
           "register_data": "Register data and outputs (flip-flop switching power)",
           "logic": "Combinational logic", "physical": "Fill, antenna and pad ring cells", "pads": "Pad cells",
           "leakage": "Leakage, every cell"}
TABLE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
OWNER_SHARE = 0.9
TCL_SCRIPT = Path(__file__).resolve().parent / "power_breakdown.tcl"


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


# ===========================================================================
# Liberty
# ===========================================================================
# Pin directions, clock flags and functions, and the groups and attributes
# that tell a cell's kind. A bus keeps its own name.
def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        for line in re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S).splitlines():
            group = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", line)
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;", line)
            if "{" in line and not group:
                raise InputError(f"{path}: unparsed group: {line.strip()}")
            if group:
                kind, name = group[1], group[2].strip(' "')
                if kind == "cell":
                    cells[name] = {"pins": {}, "kind": set()}
                elif stack and stack[-1][0] == "cell":
                    cells[stack[-1][1]]["kind"].add(kind)
                    if kind in ("pin", "bus"):
                        cells[stack[-1][1]]["pins"][name] = {}
                stack.append((kind, name))
            elif attribute and len(stack) >= 2 and stack[-2][0] == "cell" and stack[-1][0] in ("pin", "bus"):
                cells[stack[-2][1]]["pins"][stack[-1][1]][attribute[1]] = attribute[2].strip()
            elif attribute and stack and stack[-1][0] == "cell":
                cells[stack[-1][1]]["kind"].add(attribute[1])
            for _ in range(line.count("}")):
                if not stack:
                    raise InputError(f"{path}: unbalanced braces")
                stack.pop()
    return cells


def cell_role(liberty):
    pins = liberty["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    if "clock_gating_integrated_cell" in liberty["kind"]:
        return "gate"
    if "memory" in liberty["kind"]:
        return "sram"
    if liberty["kind"] & {"ff", "latch", "statetable"}:
        return "register"
    if any(pin.get("is_pad") == "true" for pin in pins.values()):
        return "pad"
    if not outputs:
        return "physical"
    function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
    if len(inputs) == 1 and len(outputs) == 1 and function in (inputs[0], "!" + inputs[0]):
        return "buffer" if function == inputs[0] else "inverter"
    return "mux" if function == "!S*A0+S*A1" else "logic"


# ===========================================================================
# Inputs
# ===========================================================================
def read_netlist(path):
    module = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule\b", read_text(path), re.S)
    if not module:
        raise InputError(f"{path}: no module")
    instances = {}
    for statement in map(str.strip, module[1].split(";")):
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise InputError(f"{path}: unparsed statement: {statement[:80]}")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match[3]):
            nets = value.strip("{} \n").split(",") if value.startswith("{") else [value]
            pins[pin] = [net.strip().lstrip("\\") for net in nets if net.strip()]
        instances[match[2].lstrip("\\")] = (match[1], pins)
    return instances


def read_power_table(path):
    reader = csv.reader(read_text(path).splitlines(), delimiter="\t")
    header, table = next(reader, []), {}
    if not set(TABLE_COLUMNS) <= set(header):
        raise InputError(f"{path}: no column {', '.join(sorted(set(TABLE_COLUMNS) - set(header)))}")
    for number, row in enumerate(reader, 2):
        try:
            name, cell, *values = (row[header.index(column)] for column in TABLE_COLUMNS)
            table[name] = (cell, *map(float, values))
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: unparsed row: {row}") from None
    return table


# The file ends with the loop that sets the pins' activity, so a file
# without it was cut short.
def read_activity(path):
    text, activity = read_text(path), {}
    if "\nforeach {objects setter}" not in text:
        raise InputError(f"{path}: no closing loop, the file is cut short")
    for number, line in enumerate(text.split("\nforeach {objects setter}")[0].splitlines(), 1):
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        try:
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
        except (TypeError, ValueError):
            raise InputError(f"{path}:{number}: unparsed activity line: {line[:80]}") from None
    return activity


def read_signoff(folder):
    folder = Path(folder)
    script = read_text(folder / "power" / "power.tcl")
    settings = dict(re.findall(r'set ::so::(\w+) "([^"]*)"', script))
    libraries = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not libraries or not {"here", "odb", "spef"} <= settings.keys():
        raise InputError(f"{folder}/power/power.tcl: no Liberty, layout or parasitics")
    try:
        report = json.loads(read_text(folder / "report.json"))
    except json.JSONDecodeError as error:
        raise InputError(f"{folder}/report.json: {error}") from None
    if "power_mw" not in report.get("figures", {}):
        raise InputError(f"{folder}/report.json: no power_mw figure")

    # The power check's files, taken from this folder when they lay in its own
    old = str(Path(settings["here"]).parent)
    moved = lambda path: str(folder) + path[len(old):] if path.startswith(old + "/") else path
    return {"libraries": [moved(path) for path in re.findall(r'"([^"]+)"', libraries[1])],
            "odb": moved(settings["odb"]), "spef": moved(settings["spef"]),
            "sdc": str(folder / "power" / "mode.sdc"), "figures": report["figures"],
            "table": read_power_table(folder / "power" / "instances.tsv"),
            "activity": read_activity(folder / "activity" / "activity.tcl")}


# ===========================================================================
# Units
# ===========================================================================
def unit_by_name(name):
    lane = re.match(r"u_core\.g_lane\[(\d+)\]\.", name)
    unit = re.match(r"u_core\.u_(\w+?)\.", name)
    if lane:
        return f"lane{lane[1]}"
    if unit:
        return unit[1] if unit[1] in UNITS else "other"
    return "pads" if name.startswith("u_pad_") else None


def owner(counts, spread):
    if not counts:
        return spread
    unit, count = counts.most_common(1)[0]
    return unit if count >= OWNER_SHARE * sum(counts.values()) else spread


def register_name(name):
    name = re.sub(r"^u_core\.(g_lane\[\d+\]\.u_lane|u_\w+?)\.", "", name.split("$")[0])
    return re.sub(r"\[\d+\]", "", name)


# ===========================================================================
# Breakdown
# ===========================================================================
def analyse(signoff, netlist_path, core_clock, frame_cycles):
    data = read_signoff(signoff)
    table, activity = data["table"], data["activity"]
    liberty = read_liberty(data["libraries"])
    instances = read_netlist(netlist_path)

    def pin_activity(name, pin):
        if f"{name}.{pin}" not in activity:
            raise InputError(f"no activity for {name}.{pin}")
        return activity[f"{name}.{pin}"]

    # Table against netlist
    roles = {}
    for name, (cell, _) in instances.items():
        if name not in table:
            raise InputError(f"{name} ({cell}) of the netlist is not in the power table")
        if cell not in liberty or table[name][0] != cell:
            raise InputError(f"{name} is {cell} in the netlist and {table[name][0]} in the power table")
        roles[name] = cell_role(liberty[cell])
    for name, row in table.items():
        if name not in instances and row[0] in liberty and cell_role(liberty[row[0]]) != "physical":
            raise InputError(f"{name} ({row[0]}) of the power table is not in the netlist")
        roles.setdefault(name, "physical")

    # Connectivity
    drivers, loads, pin_nets = {}, collections.defaultdict(list), {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in liberty[cell]["pins"]:
                raise InputError(f"{name}: {cell} has no pin {pin}")
            pin_nets[name, pin] = nets[0] if nets else None
            for net in nets:
                if liberty[cell]["pins"][pin].get("direction") == "output":
                    drivers[net] = name
                else:
                    loads[net].append(name)
    direction = lambda name, pin: liberty[instances[name][0]]["pins"][pin].get("direction")
    data_inputs = lambda name: [pin for pin in instances[name][1] if pin not in ("S", "SCE", "GATE")
                                and direction(name, pin) == "input"]

    # Functional clock path of a net, root first, through buffers, gates and
    # the multiplexer input that the workload selected
    paths = {}

    def clock_path(start):
        net, climbed = start, []
        while net not in paths:
            name = drivers.get(net)
            if roles.get(name) not in ("buffer", "inverter", "gate", "mux"):
                paths[net] = (name or net, ())
                break
            climbed.append((net, name))
            if roles[name] == "mux":
                net = pin_nets[name, "A1" if pin_activity(name, "S")[1] >= 0.5 else "A0"]
            else:
                net = pin_nets[name, "CLK" if roles[name] == "gate" else data_inputs(name)[0]]
        root, above = paths[net]
        for net, name in reversed(climbed):
            above += (name,)
            paths[net] = (root, above)
        return paths[start]

    sinks = {(name, pin): clock_path(pin_nets[name, pin]) for name, role in roles.items()
             if role in ("register", "sram") for pin in instances[name][1]
             if liberty[instances[name][0]]["pins"][pin].get("clock") == "true" and pin_nets[name, pin]}
    below = collections.defaultdict(collections.Counter)
    for (name, _), (_, above) in sinks.items():
        for cell in above:
            below[cell][unit_by_name(name) or "other"] += 1

    # Every buffer and multiplexer above a clock pin, on test paths too
    gates = [name for name, role in roles.items() if role == "gate"]
    tree, seen = set(), set()
    pending = [pin_nets[sink] for sink in sinks] + [pin_nets[name, "CLK"] for name in gates]
    while pending:
        net = pending.pop()
        name = drivers.get(net)
        if net in seen or roles.get(name) not in ("buffer", "inverter", "mux", "gate"):
            continue
        seen.add(net)
        tree.update([name] if roles[name] != "gate" else [])
        pending += [pin_nets[name, pin] for pin in (["CLK"] if roles[name] == "gate" else data_inputs(name))]

    # Units: tree cells and gates by their clock pins, cells with a path by
    # it, and the rest by their loads
    units = {name: owner(below[name], "clock root") for name in tree}
    units.update({name: owner(below[name], "other") for name in gates})
    units.update({name: unit_by_name(name) or "other" for name, role in roles.items() if name not in units
                  and (role in ("register", "sram", "pad", "physical") or unit_by_name(name))})
    outputs = collections.defaultdict(list)
    for net, name in drivers.items():
        outputs[name].append(net)
    for start in [name for name in instances if name not in units]:
        stack = [start]
        while stack:
            targets = [load for net in outputs[stack[-1]] for load in loads[net]]
            waiting = [target for target in targets if target not in units and target not in stack]
            if waiting:
                stack.append(waiting[0])
                continue
            units[stack.pop()] = owner(collections.Counter(units.get(target, "other") for target in targets),
                                       "other")

    # Power by class and unit
    classes = {key: [0, 0.0] for key in ("tree", "gates", "register_clock", "register_data", "logic")}
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, internal, switching, leakage, _) in table.items():
        role = roles[name]
        parts = {"register": [("register_clock", internal), ("register_data", switching)],
                 "gate": [("gates", internal + switching)], "pad": [("pads", internal + switching)],
                 "sram": [(f"sram {name}", internal + switching)], "physical": [("physical", internal + switching)]}
        for key, value in parts.get(role, [("tree" if name in tree else "logic", internal + switching)]):
            classes.setdefault(key, [0, 0.0])
            classes[key][0] += 1
            classes[key][1] += value
            by_unit[units[name]][{"physical": "logic"}.get(key, key.split()[0])] += value
        by_unit[units[name]]["leakage"] += leakage
    for key in ("physical", "pads"):
        classes[key] = classes.pop(key, [0, 0.0])
    classes["leakage"] = [len(table), sum(row[3] for row in table.values())]
    total = sum(value for _, value in classes.values())
    reported = data["figures"]["power_mw"] * 1e-3
    if abs(total - reported) > 1e-3 * reported:
        raise InputError(f"classes add up to {total * 1e3:.3f} mW, the power check gave {reported * 1e3:.3f} mW")

    # Enable groups, each followed back through buffers to its source net
    clock_rate = activity.get(core_clock, (0, 0))[0]
    if clock_rate <= 0:
        raise InputError(f"no activity on the core clock {core_clock}")
    groups = collections.defaultdict(list)
    for name in gates:
        source = pin_nets[name, "GATE"]
        while roles.get(drivers.get(source)) == "buffer":
            source = pin_nets[drivers[source], data_inputs(drivers[source])[0]]
        clock = pin_activity(name, "CLK")[0]
        groups[source].append((name, pin_activity(name, "GCLK")[0] / clock if clock else 0.0))
    registers = collections.defaultdict(set)
    for (name, _), (_, above) in sinks.items():
        for cell in above:
            registers[cell].update([register_name(name)] if roles[cell] == "gate" else [])

    # Registers clocked in every cycle
    frame_rate = clock_rate / 2 / frame_cycles
    every = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, role in roles.items():
        if role == "register" and pin_activity(name, "CLK")[0] >= 0.999 * clock_rate:
            group = every[units[name], register_name(name)]
            group[0] += 1
            group[1] = max(group[1], pin_activity(name, "Q")[0] / frame_rate)
            group[2] += sum(table[name][1:3])

    return {"table": table, "roles": roles, "units": units, "tree": tree, "classes": classes,
            "by_unit": by_unit, "total": total, "reported": reported, "groups": groups, "registers": registers,
            "every": every, "sinks": sinks, "instances": instances, "loads": loads, "pin_nets": pin_nets,
            "data": data}


# ===========================================================================
# Clock tree
# ===========================================================================
def tree_figures(result, work, threads):
    roles, instances = result["roles"], result["instances"]
    roots = {root for root, _ in result["sinks"].values() if roles.get(root) == "pad"}
    if not roots:
        raise InputError("no clock pin is reached from a pad cell")
    ports = {root: next(nets[0] for pin, nets in instances[root][1].items() if pin != "p2c" and nets)
             for root in roots}

    # Arrivals at the typical corner on the power check's own design
    data = result["data"]
    work.mkdir(parents=True, exist_ok=True)
    log = work / "arrivals.log"
    environment = dict(os.environ, LIB_FILES=" ".join(data["libraries"]), ODB_FILE=data["odb"],
                       SPEF_FILE=data["spef"], SDC_FILE=data["sdc"],
                       PAD_PINS=" ".join(f"{root}/p2c" for root in sorted(roots)))
    try:
        with open(log, "w") as stream:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                                     str(TCL_SCRIPT)], env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=1800).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"the clock arrivals did not run: {error}") from None
    lines = [line.split() for line in read_text(log).splitlines()]
    pads = {words[1]: float(words[2]) for words in lines if words[:1] == ["PAD"]}
    if status or ["ARRIVALS", "DONE"] not in lines or len(pads) != len(roots):
        raise InputError(f"the clock arrivals did not finish (exit {status}): see {log}")
    clocks = {words[2]: words[1] for words in lines if words[:1] == ["CLOCK"]}
    arrivals = {(words[1], words[2]): float(words[3]) for words in lines if words[:1] == ["SINK"]}

    # Levels and latency of each clock from its pad
    rows, histogram = [], collections.defaultdict(collections.Counter)
    for root in sorted(roots, key=ports.get):
        levels, latency = [], []
        for (name, pin), (sink_root, above) in result["sinks"].items():
            if sink_root != root:
                continue
            levels.append(sum(roles[cell] in ("buffer", "inverter") for cell in above))
            histogram[levels[-1]][ports[root]] += 1
            if roles[name] == "register" and (clocks.get(ports[root]), f"{name}/{pin}") not in arrivals:
                raise InputError(f"no arrival of {ports[root]} at {name}/{pin}: see {log}")
            if roles[name] == "register":
                latency.append(arrivals[clocks[ports[root]], f"{name}/{pin}"])
        rows.append((ports[root], len(levels), min(levels), max(levels), statistics.mean(levels),
                     pads[f"{root}/p2c"], len(latency), statistics.mean(latency), max(latency),
                     max(latency) - min(latency)))
    return rows, histogram


# ===========================================================================
# Tables
# ===========================================================================
def milliwatt(value):
    return f"{value * 1e3:.3f}"


def percent(value, digits=1):
    return f"{100 * value:.{digits}f}"


def section(title, rule, text, caption, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule_line = "   " + "  ".join("=" * width for width in widths)
    line = lambda row: ("   " + "  ".join(
        str(cell).rjust(width) if column and re.fullmatch(r"[-+\d.,]+", str(cell)) else str(cell).ljust(width)
        for column, (cell, width) in enumerate(zip(row, widths)))).rstrip()
    lines = [title, rule * len(title), ""] if title else []
    return lines + textwrap.wrap(text, 79) + ["", f".. table:: {caption}", "", rule_line, line(header),
                                             rule_line] + [line(row) for row in rows] + [rule_line, ""]


def class_rows(result):
    return [(CLASSES.get(key, f"SRAM ``{key[5:]}``"), count, value)
            for key, (count, value) in result["classes"].items()]


def by_unit(items):
    return sorted(items, key=lambda item: UNITS.index(item[0]))


def group_rows(result):
    rows = []
    for source, members in result["groups"].items():
        units = sorted({result["units"][name] for name, _ in members}, key=UNITS.index)
        registers = sorted(set().union(*(result["registers"][name] for name, _ in members)))
        buffered = any(load in result["tree"] for name, _ in members
                       for load in result["loads"][result["pin_nets"][name, "GCLK"]])
        rows.append((units, source, len(members), max(value for _, value in members), buffered, registers,
                     sum(sum(result["table"][name][1:3]) for name, _ in members)))
    return sorted(rows, key=lambda row: (UNITS.index(row[0][0]), -row[3], row[1]))


def write_main(arguments, result, tree_rows, histogram, before):
    total, figures, share = result["total"], result["data"]["figures"], f"{OWNER_SHARE:.0%}"
    rows = [(label, count, milliwatt(value), percent(value / total)) for label, count, value in class_rows(result)]
    lines = section("1. Power by class", "=", (
        f"The power check gave {milliwatt(result['reported'])} mW for the workload at the typical corner, split "
        "below by the role of each cell. A flip-flop's internal power is taken as that of its clock pin and its "
        "switching power as that of its data and output. This is an approximation, because the internal power "
        "also holds the energy of the data transitions inside the flip-flop."),
        "Workload power by class", ["Class", "Cells", "mW", "%"],
        rows + [("Total", len(result["table"]), milliwatt(total), "100.0"),
                ("Power check", "", milliwatt(result["reported"]), percent(result["reported"] / total))])

    rows = [[unit] + [result["by_unit"][unit][key] for key, _ in COLUMNS] for unit in UNITS]
    rows.append(["total"] + [sum(row[column] for row in rows) for column in range(1, len(COLUMNS) + 1)])
    lines += section("2. Power by unit", "=", (
        f"A tree cell or gate belongs to the unit that owns at least {share} of the clock pins below it, else "
        "to the clock root (tree cells) or other (gates). A register or SRAM belongs to the unit of its "
        f"instance path, and a cell without a path to the unit that owns at least {share} of its loads, else "
        "to other."), "Workload power by unit (mW)", ["Unit"] + [label for _, label in COLUMNS] + ["Total"],
        [[row[0]] + [milliwatt(value) for value in row[1:] + [sum(row[1:])]] for row in rows])

    gates = collections.defaultdict(list)
    for members in result["groups"].values():
        for name, opened in members:
            gates[result["units"][name]].append((opened, sum(result["table"][name][1:3])))
    lines += section("3. Clock gates", "=", (
        "A gate is open in the fraction of workload cycles in which its gated clock toggles, the activity at "
        f"its GCLK pin over that at its CLK pin. The clock gate list (Clock gates of {arguments.subject}) gives "
        "every gate by enable group."), "Clock gates by unit",
        ["Unit", "Gates", "Mean open (%)", "Max open (%)", "mW"],
        [(unit, len(values), percent(statistics.mean(v for v, _ in values), 2),
          percent(max(v for v, _ in values), 2), milliwatt(sum(p for _, p in values)))
         for unit, values in by_unit(gates.items())])

    every = sorted(result["every"].items(), key=lambda item: (-item[1][2], item[0]))
    lines += section("4. Registers clocked in every cycle", "=", (
        f"The flip-flops below take every edge of the core clock ``{arguments.core_clock}``. Loads per frame is the "
        f"largest count of Q transitions of any bit in a frame of {arguments.frame_cycles:,} cycles, a lower "
        "bound on the cycles in which the register takes a new value."),
        "Registers clocked in every cycle, by power", ["Unit", "Register", "Bits", "Loads per frame", "mW"],
        [(unit, f"``{name}``", bits, f"{loads:.1f}", milliwatt(power)) for (unit, name), (bits, loads, power)
         in every] + [("total", "", sum(v[0] for _, v in every), "", milliwatt(sum(v[2] for _, v in every)))])

    lines += ["5. Clock tree", "=" * 13, ""] + section("5.1 Levels", "-", (
        "Each register and SRAM clock pin is reached from its clock pad through the buffers and inverters "
        "counted below, on the multiplexer inputs that the workload selected."), "Tree levels by clock",
        ["Clock pad", "Pins", "Min levels", "Max levels", "Mean levels"],
        [(port, pins, low, high, f"{mean:.1f}") for port, pins, low, high, mean, *_ in tree_rows])
    ports = [row[0] for row in tree_rows]
    lines += section("", "", "The clock pins are counted by level below.", "Clock pins by tree level",
                     ["Levels"] + ports, [[level] + [histogram[level][port] for port in ports]
                                          for level in sorted(histogram)])

    cells = collections.defaultdict(lambda: [0, 0.0])
    for name in result["tree"]:
        cells[result["table"][name][0]][0] += 1
        cells[result["table"][name][0]][1] += sum(result["table"][name][1:3])
    size = lambda cell: (re.sub(r"_\d+$", "", cell), int(re.search(r"(\d*)$", cell)[1] or 0))
    lines += section("5.2 Cells", "-", "The tree cells are counted by kit cell below.",
                     "Clock tree cells by size", ["Cell", "Count", "mW"],
                     [(cell, count, milliwatt(value)) for cell, (count, value)
                      in sorted(cells.items(), key=lambda item: size(item[0]))])

    lines += section("5.3 Insertion delay", "-", (
        "The arrivals of the active edge at the register clock pins below are those of the typical corner, "
        "timed on the power check's layout, extraction, Liberty and constraints."),
        "Insertion delay at the typical corner (ns)",
        ["Clock pad", "Pad cell", "Registers", "Mean latency", "Max latency", "Spread", "Pad share (%)"],
        [(row[0], f"{row[5]:.3f}", row[6], f"{row[7]:.3f}", f"{row[8]:.3f}", f"{row[9]:.3f}",
          percent(row[5] / row[7])) for row in tree_rows])
    arrivals = [(clock, corner, value) for key, value in sorted(figures.items())
                for clock, corner in re.findall(r"^clock_arrival_(\w+?)_func_(\w+)_ns$", key)]
    latency = [f"{clock} at {corner}" for clock, corner, value in arrivals
               if abs(value - figures.get("clock_latency_ns", -1)) < 1e-9]
    lines += section("", "", (
        "Sign-off's clock check gives the mean arrivals below in the func mode. Its latency figure of "
        f"{figures.get('clock_latency_ns', float('nan')):.3f} ns is that of {' and '.join(latency) or 'none'}, "
        f"and its skew figure is {figures.get('clock_skew_ns', float('nan')):.3f} ns."),
        "Mean clock arrival of sign-off's clock check (ns)", ["Clock", "Corner", "Mean arrival"],
        [(clock, corner, f"{value:.3f}") for clock, corner, value in arrivals])

    counts = collections.defaultdict(collections.Counter)
    for units, _, _, _, buffered, _, _ in group_rows(result):
        for unit in units:
            counts[unit]["buffers" if buffered else "direct"] += 1
    lines += section("5.4 Gated groups", "-", (
        "The gates of an enable group either drive tree buffers or drive their registers directly. A group "
        "whose gates lie in several units counts in each."), "Enable groups by what their gates drive",
        ["Unit", "Groups", "Buffers below", "Direct"],
        [(unit, sum(count.values()), count["buffers"], count["direct"]) for unit, count in by_unit(counts.items())])
    return lines + (comparison(arguments, before, result) if before else [])


def write_gates(result):
    return section("1. Enable groups", "=", (
        "The gates whose enables come from one net, followed back through buffers, form one group. Each group "
        "is given with the largest open fraction of its gates, what its gates drive and its registers, with "
        "bit indices dropped."), "Clock gates by enable group",
        ["Unit", "Enable", "Gates", "Open (%)", "Below", "mW", "Registers"],
        [(", ".join(units), f"``{source}``", gates, percent(opened, 2), "buffers" if buffered else "direct",
          milliwatt(power), ", ".join(f"``{name}``" for name in registers))
         for units, source, gates, opened, buffered, registers, power in group_rows(result)])


def comparison(arguments, before, after):
    old = {label: value for label, _, value in class_rows(before)}
    classes = [(label, old.pop(label, 0.0), value) for label, _, value in class_rows(after)]
    classes += [(label, value, 0.0) for label, value in old.items()] + [("Total", before["total"], after["total"])]
    units = [(unit, *(sum(result["by_unit"][unit].values()) for result in (before, after))) for unit in UNITS]
    header = [arguments.before_run or "Before", arguments.run or "After", "Change"]
    change = lambda rows: [(name, milliwatt(old), milliwatt(new), f"{(new - old) * 1e3:+.3f}")
                           for name, old, new in rows]
    return section("6. Comparison", "=", f"The classes of run {header[0]} and run {header[1]} are compared "
                   "below.", "Power by class, before and after (mW)", ["Class"] + header, change(classes)) + \
        section("", "", "The units are compared below.", "Power by unit, before and after (mW)",
                ["Unit"] + header, change(units))


# ===========================================================================
# Files
# ===========================================================================
def write_file(path, title, description, arguments, body):
    runs = [run for run in (arguments.before_run, arguments.run) if run]
    source = f"run{'s' if len(runs) > 1 else ''} {' and '.join(runs)}" if runs else arguments.signoff
    lines = [f".. Generated by {arguments.command} from the sign-off folders of {source}; do not edit.",
             ".. " + "-" * 75, f".. {Path(path).name} : {description}", ".. " + "-" * 75, "",
             "=" * len(title), title, "=" * len(title), ""]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines + body).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Splits the workload power of a sign-off run.")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the level")
    parser.add_argument("--netlist", required=True, help="final netlist of its layout")
    parser.add_argument("--before", nargs=2, metavar=("SIGNOFF", "NETLIST"), help="run to compare with")
    parser.add_argument("--run", default="", help="name of the run")
    parser.add_argument("--before-run", default="", help="name of the run compared with")
    parser.add_argument("--subject", default="the die", help="what the titles name, such as 'release 2.0'")
    parser.add_argument("--command", default="make power-breakdown")
    parser.add_argument("--core-clock", default="clk", help="port of the core clock")
    parser.add_argument("--frame-cycles", type=int, default=3218)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default="build/power", help="folder of the timing log")
    parser.add_argument("--out", required=True)
    parser.add_argument("--gates-out", required=True)
    arguments = parser.parse_args()

    try:
        result = analyse(arguments.signoff, arguments.netlist, arguments.core_clock, arguments.frame_cycles)
        before = arguments.before and analyse(*arguments.before, arguments.core_clock, arguments.frame_cycles)
        tree_rows, histogram = tree_figures(result, Path(arguments.work), arguments.threads)
    except InputError as error:
        print(f"power breakdown: FAIL: {error}", file=sys.stderr)
        return 1
    write_file(arguments.out, f"Power breakdown of {arguments.subject}", "workload power by class and unit",
               arguments, write_main(arguments, result, tree_rows, histogram, before))
    write_file(arguments.gates_out, f"Clock gates of {arguments.subject}", "clock gates by enable group",
               arguments, write_gates(result))
    print(f"power breakdown: classes {milliwatt(result['total'])} mW, power check {milliwatt(result['reported'])} "
          f"mW; wrote {arguments.out} and {arguments.gates_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
