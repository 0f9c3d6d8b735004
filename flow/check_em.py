#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_em.py : DC electromigration of supply pads and core ring
# ---------------------------------------------------------------------------

import argparse
import csv
import math
import os
import re
import sys

# Columns of the per-segment current file of the sign-off IR check, one
# row for each resistor of the grid, current in amperes
COLUMNS = ["node0 layer", "node0 x location", "node0 y location",
           "node1 layer", "node1 x location", "node1 y location", "current"]

# Containment tolerance for a node on a shape, in um
TOLERANCE_UM = 0.01


class CheckError(Exception):
    pass


# ===========================================================================
# Technology LEF: layer order and current limits
# ===========================================================================
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a routing layer and
# in mA per cut on a cut layer.
def read_tech_lef(path):
    layers = []
    kinds = {}
    limits = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
                layers.append(layer)
            elif words[0] == "TYPE" and layer:
                kinds[layer] = words[1]
            elif words[0] == "DCCURRENTDENSITY" and layer and words[1] == "AVERAGE":
                limits[layer] = float(words[2])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0].upper() == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = {"layers": [], "cuts": 0, "box": None}
            elif via and words[0] == "LAYER":
                via_layer = words[1]
                vias[via]["layers"].append(via_layer)
            elif via and words[0] == "RECT" and kinds.get(via_layer) == "CUT":
                vias[via]["cuts"] += 1
                box = [float(v) for v in words[1:5]]
                vias[via]["box"] = merge(vias[via]["box"], box)
            elif via and words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None

    routing = [name for name in layers if kinds.get(name) == "ROUTING"]
    cuts = [name for name in layers if kinds.get(name) == "CUT"]
    if not routing or not cuts:
        raise CheckError("%s: no routing or cut layers" % path)
    order = {name: index for index, name in enumerate(layers)}
    return {"order": order, "kinds": kinds, "limits": limits, "vias": vias, "routing": routing}


def merge(box, other):
    if box is None:
        return list(other)
    return [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3])]


# ===========================================================================
# DEF: supply wires and vias of the nets
# ===========================================================================
def read_def(path, nets, tech):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError("%s: no UNITS or DIEAREA" % path)
    dbu = float(units.group(1))
    layout = {"dbu": dbu, "die": [float(v) / dbu for v in die.groups()], "vias": {}}

    # via definitions of the DEF
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for item in (section.group(1).split(";") if section else []):
        words = item.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
        if rule:
            size = [float(v) / dbu for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", item).groups()]
            spacing = [float(v) / dbu for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", item).groups()]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", item)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = columns * size[0] + (columns - 1) * spacing[0]
            height = rows * size[1] + (rows - 1) * spacing[1]
            layout["vias"][name] = {"layers": [rule.group(1), rule.group(3)], "cut": rule.group(2),
                                    "cuts": rows * columns,
                                    "box": [-width / 2, -height / 2, width / 2, height / 2]}
        else:
            cut_rects = [r for r in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
                         if tech["kinds"].get(r[0]) == "CUT"]
            metals = [r[0] for r in re.findall(r"\+ RECT (\S+) ", item) if tech["kinds"].get(r) == "ROUTING"]
            if not cut_rects or not metals:
                raise CheckError("%s: via %s has no cut or metal" % (path, name))
            box = None
            for rect in cut_rects:
                box = merge(box, [float(v) / dbu for v in rect[1:]])
            metals = sorted(set(metals), key=tech["order"].get)
            layout["vias"][name] = {"layers": [metals[0], metals[-1]], "cut": cut_rects[0][0],
                                    "cuts": len(cut_rects), "box": box}

    # vias of the technology LEF, used by name
    for name, via in tech["vias"].items():
        metals = sorted((l for l in via["layers"] if tech["kinds"].get(l) == "ROUTING"), key=tech["order"].get)
        cut = [l for l in via["layers"] if tech["kinds"].get(l) == "CUT"]
        if via["cuts"] and metals and cut and name not in layout["vias"]:
            layout["vias"][name] = {"layers": [metals[0], metals[-1]], "cut": cut[0], "cuts": via["cuts"],
                                    "box": via["box"]}

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise CheckError("%s: no SPECIALNETS" % path)
    layout["nets"] = {}
    for item in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", item)
        if not match or match.group(1) not in nets:
            continue
        layout["nets"][match.group(1)] = read_special_net(item, layout)
    return layout


def read_special_net(item, layout):
    dbu = layout["dbu"]
    wires = []
    vias = []
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
    statement = re.compile(r"(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW)\s+(\S+)\s+(\d+)"
                           r"(?:\s+\+\s+SHAPE\s+(\w+))?(?:\s+\+\s+STYLE\s+\d+)?((?:\s*" + point + r")+)"
                           r"(?:\s+(?!(?:NEW|ROUTED|FIXED|COVER|SHIELD)\b)([A-Za-z_][\w$.]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(-?\d+)\s+(-?\d+))?)?")
    for match in statement.finditer(item):
        layer, width, shape, points = match.group(1), float(match.group(2)) / dbu, match.group(3) or "", match.group(4)
        coordinates = []
        last = [None, None]
        for x, y in re.findall(point, points):
            last = [last[0] if x == "*" else float(x) / dbu, last[1] if y == "*" else float(y) / dbu]
            coordinates.append(tuple(last))
        via_name = match.group(7)
        for start, end in zip(coordinates, coordinates[1:]):
            half = width / 2
            wires.append({"layer": layer, "shape": shape,
                          "box": [min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                  max(start[0], end[0]) + half, max(start[1], end[1]) + half]})
        if via_name:
            if via_name not in layout["vias"]:
                raise CheckError("via %s is not defined" % via_name)
            columns = int(match.group(8) or 1)
            rows = int(match.group(9) or 1)
            step = [float(match.group(10) or 0) / dbu, float(match.group(11) or 0) / dbu]
            x, y = coordinates[-1]
            for row in range(rows):
                for column in range(columns):
                    vias.append({"name": via_name, "shape": shape,
                                 "x": x + column * step[0], "y": y + row * step[1]})
    for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
        box = [float(v) / dbu for v in (x0, y0, x1, y1)]
        wires.append({"layer": layer, "shape": "RECT", "box": box})
    return {"wires": wires, "vias": vias}


# ===========================================================================
# Current file
# ===========================================================================
def read_currents(path, tech):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise CheckError("%s is empty" % path)
        names = [name.strip().lower() for name in header]
        if names != COLUMNS:
            raise CheckError("%s: columns %s, expected %s" % (path, ",".join(header), ",".join(COLUMNS)))
        count = 0
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                layers = [layer_name(row[0].strip(), tech), layer_name(row[3].strip(), tech)]
                values = [float(row[i]) for i in (1, 2, 4, 5, 6)]
            except (ValueError, IndexError, KeyError):
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, ",".join(row)))
            if len(row) != len(COLUMNS) or not all(math.isfinite(v) for v in values):
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, ",".join(row)))
            count += 1
            yield {"layers": layers, "points": [(values[0], values[1]), (values[2], values[3])],
                   "current_ma": abs(values[4]) * 1000.0, "line": number}
    if count == 0:
        raise CheckError("%s has no segment" % path)


# A layer is named, or given as its routing level from 1
def layer_name(text, tech):
    if text in tech["kinds"]:
        return text
    if text.isdigit() and 1 <= int(text) <= len(tech["routing"]):
        return tech["routing"][int(text) - 1]
    raise KeyError(text)


# ===========================================================================
# Segments of the pads and the ring
# ===========================================================================
def contains(box, point, tolerance=TOLERANCE_UM):
    return (box[0] - tolerance <= point[0] <= box[2] + tolerance and
            box[1] - tolerance <= point[1] <= box[3] + tolerance)


def judge(net, path, layout, tech):
    wires = layout["nets"][net]["wires"]
    vias = layout["nets"][net]["vias"]
    rings = [w for w in wires if w["shape"] == "RING"]
    if not rings:
        raise CheckError("net %s has no core ring in the DEF" % net)
    outer = None
    for wire in rings:
        outer = merge(outer, wire["box"])

    # Coordinates in um, or in database units. The first reading checks
    # every line, the second keeps the segments near the ring.
    largest = max(max(abs(p[0]), abs(p[1])) for s in read_currents(path, tech) for p in s["points"])
    scale = 1.0
    if largest > layout["die"][2] * 1.01:
        if largest <= layout["die"][2] * layout["dbu"] * 1.01:
            scale = 1.0 / layout["dbu"]
        else:
            raise CheckError("%s: node coordinates up to %g lie outside the die" % (net, largest))

    # A segment belongs to the ring where a node lies on a ring wire, and to
    # a pad where a node lies outside the ring, toward the pads. Nodes inside
    # the inner edge of the ring are neither.
    depth = max(min(w["box"][2] - outer[0], outer[2] - w["box"][0], w["box"][3] - outer[1], outer[3] - w["box"][1])
                for w in rings)
    inner = grown(outer, -depth - 1.0)
    near = [w for w in wires if not contains(inner, w["box"][:2], 0) or not contains(inner, w["box"][2:], 0)]
    near_vias = [v for v in vias if not contains(inner, (v["x"], v["y"]), 0)]
    results = []
    unresolved = []
    for segment in read_currents(path, tech):
        points = [(p[0] * scale, p[1] * scale) for p in segment["points"]]
        if contains(inner, points[0], 0) and contains(inner, points[1], 0):
            continue
        on_ring = any(contains(w["box"], p) for p in points for w in rings if w["layer"] in segment["layers"])
        on_pad = any(not contains(outer, p, 0) for p in points)
        if not on_ring and not on_pad:
            continue
        part = "pad" if on_pad else "ring"

        if segment["layers"][0] == segment["layers"][1]:
            layer = segment["layers"][0]
            horizontal = abs(points[0][1] - points[1][1]) <= abs(points[0][0] - points[1][0])
            widths = [(w["box"][3] - w["box"][1]) if horizontal else (w["box"][2] - w["box"][0])
                      for w in near if w["layer"] == layer
                      and contains(w["box"], points[0]) and contains(w["box"], points[1])]
            if not widths or layer not in tech["limits"]:
                unresolved.append(segment)
                continue

            # the narrowest wire that holds both nodes, which errs on the safe side
            width = min(widths)
            density = segment["current_ma"] / width
            results.append((density / tech["limits"][layer], part, layer, segment, "%.2f mA/um over %.2f um"
                            % (density, width), tech["limits"][layer], "mA/um"))
        else:
            lower, upper = sorted(segment["layers"], key=tech["order"].get)
            found = [v for v in near_vias
                     if layout["vias"][v["name"]]["layers"] == [lower, upper]
                     and contains([v["x"] + layout["vias"][v["name"]]["box"][0],
                                   v["y"] + layout["vias"][v["name"]]["box"][1],
                                   v["x"] + layout["vias"][v["name"]]["box"][2],
                                   v["y"] + layout["vias"][v["name"]]["box"][3]], points[0])]
            if not found:
                unresolved.append(segment)
                continue
            via = layout["vias"][found[0]["name"]]
            if via["cut"] not in tech["limits"]:
                unresolved.append(segment)
                continue
            per_cut = segment["current_ma"] / via["cuts"]
            results.append((per_cut / tech["limits"][via["cut"]], part, via["cut"], segment,
                            "%.3f mA a cut over %d cuts" % (per_cut, via["cuts"]),
                            tech["limits"][via["cut"]], "mA/cut"))
    return results, unresolved


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


# ===========================================================================
# Report
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Holds the supply pads' wires and the core ring to the "
                                                 "DC current-density limits of the technology LEF.")
    parser.add_argument("--ir-dir", required=True, help="folder of the NET.current.csv files of the IR check")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="supply nets")
    arguments = parser.parse_args()

    failures = 0
    try:
        paths = {net: os.path.join(arguments.ir_dir, "%s.current.csv" % net) for net in arguments.nets}
        for net, path in paths.items():
            if not os.path.isfile(path):
                raise CheckError("no current file %s: run the IR check of sign-off on a routed layout first" % path)
        for path in (arguments.def_file, arguments.tech_lef):
            if not os.path.isfile(path):
                raise CheckError("no file %s" % path)

        tech = read_tech_lef(arguments.tech_lef)
        layout = read_def(arguments.def_file, set(arguments.nets), tech)

        print("%-5s %-5s %-10s %-8s %-40s %-12s %s" % ("net", "part", "layer", "current", "density", "limit",
                                                       "use"))
        for net in arguments.nets:
            if net not in layout["nets"]:
                raise CheckError("net %s is not in the DEF" % net)
            results, unresolved = judge(net, paths[net], layout, tech)
            for segment in unresolved[:10]:
                print("FAIL: %s line %d: no wire or via of the DEF carries the segment %s %s to %s %s"
                      % (net, segment["line"], segment["layers"][0], segment["points"][0],
                         segment["layers"][1], segment["points"][1]))
            if unresolved:
                failures += len(unresolved)
            if not results:
                raise CheckError("net %s: no segment of the pads or the ring in %s" % (net, paths[net]))

            results.sort(key=lambda r: -r[0])
            over = [r for r in results if r[0] > 1.0]
            for use, part, layer, segment, text, limit, unit in (over[:20] or results[:5]):
                print("%-5s %-5s %-10s %-8s %-40s %-12s %.0f%%%s" % (
                    net, part, layer, "%.2f mA" % segment["current_ma"], text, "%g %s" % (limit, unit),
                    100 * use, "  FAIL line %d" % segment["line"] if use > 1.0 else ""))
            failures += len(over)
            print("%s: %d segments of the pads and ring, worst at %.0f%% of its limit, %d over"
                  % (net, len(results), 100 * results[0][0], len(over)))
    except (OSError, CheckError) as error:
        print("FAIL: %s" % error)
        print("em check: FAIL")
        return 1

    print("em check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
