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

# The IR check puts a via's nodes on the shapes that it joins, up to about
# 4 um off the via's metal, so a via is sought within 10 um of its nodes.
SNAP_UM = 10.0

# Cell of the search grid, in um
GRID_UM = 20.0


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
                vias[via] = {"layers": [], "cuts": 0, "box": None, "metals": {}}
            elif via and words[0] == "LAYER":
                via_layer = words[1]
                vias[via]["layers"].append(via_layer)
            elif via and words[0] == "RECT" and kinds.get(via_layer) == "CUT":
                vias[via]["cuts"] += 1
                box = [float(v) for v in words[-5:-1]]
                vias[via]["box"] = merge(vias[via]["box"], box)
            elif via and words[0] == "RECT" and kinds.get(via_layer) == "ROUTING":
                box = [float(v) for v in words[-5:-1]]
                vias[via]["metals"][via_layer] = merge(vias[via]["metals"].get(via_layer), box)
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


def grown(box, x, y=None):
    y = x if y is None else y
    return [box[0] - x, box[1] - y, box[2] + x, box[3] + y]


def shifted(box, x, y):
    return [box[0] + x, box[1] + y, box[2] + x, box[3] + y]


# ===========================================================================
# Pad and bond pad LEFs: pin shapes
# ===========================================================================
# The IR check models the pin metal of the pad cells, which is no wire of
# the DEF. Obstructions are not read, so that only a pin can carry current.
def read_pad_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    macros[name] = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                    pin = None
                elif name is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN" and len(words) >= 3:
                    macros[name]["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macros[name]["pins"].setdefault(pin, [])
                    layer = None
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "LAYER" and len(words) >= 2:
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer:
                    macros[name]["pins"][pin].append((layer, [float(v) for v in words[-5:-1]]))
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not macros:
        raise CheckError("no MACRO in %s" % " ".join(paths))
    return macros


# LEF box to die coordinates, for the DEF orientations of a cell whose
# placed outline starts at x, y
def placed(box, macro, x, y, orient):
    width, height = macro["size"]
    origin = macro["origin"]
    transforms = {"N": lambda u, v: (u, v), "S": lambda u, v: (width - u, height - v),
                  "W": lambda u, v: (height - v, u), "E": lambda u, v: (v, width - u),
                  "FN": lambda u, v: (width - u, v), "FS": lambda u, v: (u, height - v),
                  "FW": lambda u, v: (v, u), "FE": lambda u, v: (height - v, width - u)}
    corners = [transforms[orient](box[0] + origin[0], box[1] + origin[1]),
               transforms[orient](box[2] + origin[0], box[3] + origin[1])]
    return [x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners)]


# ===========================================================================
# DEF: supply wires and vias of the nets
# ===========================================================================
def read_def(path, nets, tech, macros):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError("%s: no UNITS or DIEAREA" % path)
    dbu = float(units.group(1))
    layout = {"dbu": dbu, "die": [float(v) / dbu for v in die.groups()], "vias": {}}

    # via definitions of the DEF, with the metal of each layer, where the
    # IR check puts the via's nodes
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for item in (section.group(1).split(";") if section else []):
        words = item.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
        if rule:
            if "+ PATTERN" in item:
                raise CheckError("%s: via %s leaves cuts out by a pattern, which is not read" % (path, name))
            size = [float(v) / dbu for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", item).groups()]
            spacing = [float(v) / dbu for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", item).groups()]
            enclosure = [float(v) / dbu for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", item).groups()]
            offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", item)
            offset = [float(v) / dbu for v in offset.groups()] if offset else [0.0] * 4
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", item)
            origin = [float(v) / dbu for v in origin.groups()] if origin else [0.0] * 2
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", item)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = columns * size[0] + (columns - 1) * spacing[0]
            height = rows * size[1] + (rows - 1) * spacing[1]
            cut = [origin[0] - width / 2, origin[1] - height / 2, origin[0] + width / 2, origin[1] + height / 2]
            bottom = shifted(grown(cut, enclosure[0], enclosure[1]), offset[0], offset[1])
            top = shifted(grown(cut, enclosure[2], enclosure[3]), offset[2], offset[3])
            layout["vias"][name] = {"layers": [rule.group(1), rule.group(3)], "cut": rule.group(2),
                                    "cuts": rows * columns, "box": cut,
                                    "metals": {rule.group(1): bottom, rule.group(3): top}}
        else:
            rects = [(r[0], [float(v) / dbu for v in r[1:]]) for r in
                     re.findall(r"\+ RECT (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)]
            cut_rects = [r for r in rects if tech["kinds"].get(r[0]) == "CUT"]
            metals = {}
            for layer, box in rects:
                if tech["kinds"].get(layer) == "ROUTING":
                    metals[layer] = merge(metals.get(layer), box)
            if not cut_rects or not metals:
                raise CheckError("%s: via %s has no cut or metal" % (path, name))
            box = None
            for rect in cut_rects:
                box = merge(box, rect[1])
            order = sorted(metals, key=tech["order"].get)
            layout["vias"][name] = {"layers": [order[0], order[-1]], "cut": cut_rects[0][0],
                                    "cuts": len(cut_rects), "box": box, "metals": metals}

    # vias of the technology LEF, used by name
    for name, via in tech["vias"].items():
        metals = sorted((l for l in via["layers"] if tech["kinds"].get(l) == "ROUTING"), key=tech["order"].get)
        cut = [l for l in via["layers"] if tech["kinds"].get(l) == "CUT"]
        if via["cuts"] and metals and cut and name not in layout["vias"]:
            layout["vias"][name] = {"layers": [metals[0], metals[-1]], "cut": cut[0], "cuts": via["cuts"],
                                    "box": via["box"], "metals": via["metals"]}

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise CheckError("%s: no SPECIALNETS" % path)
    layout["nets"] = {}
    connections = {}
    for item in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", item)
        if not match or match.group(1) not in nets:
            continue
        layout["nets"][match.group(1)] = read_special_net(item, layout)
        head = item.split("+", 1)[0]
        connections[match.group(1)] = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))

    # pin shapes of the placed pads on each net, by instance or by '*'
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for net in layout["nets"]:
        layout["nets"][net]["pads"] = []
    for item in (section.group(1).split(";") if section else []):
        words = item.split(None, 3)
        if len(words) < 3 or words[2] not in macros:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        if not place:
            continue
        macro = macros[words[2]]
        if macro["size"] is None or place.group(3) not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            raise CheckError("%s: pad %s has no size or orientation %s" % (path, words[1], place.group(3)))
        x, y = float(place.group(1)) / dbu, float(place.group(2)) / dbu
        for net, pins in connections.items():
            for pin, shapes in macro["pins"].items():
                if (words[1], pin) in pins or ("*", pin) in pins:
                    layout["nets"][net]["pads"] += [{"layer": layer, "instance": words[1], "pin": pin,
                                                     "box": placed(box, macro, x, y, place.group(3))}
                                                    for layer, box in shapes]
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
    shapes = index([(w["layer"], w["box"], w) for w in near + layout["nets"][net]["pads"]])
    near_vias = index([(layer, grown(via_metal(layout["vias"][v["name"]], layer, v), SNAP_UM), v)
                       for v in vias if not contains(inner, (v["x"], v["y"]), 0)
                       for layer in layout["vias"][v["name"]]["layers"]])
    results = []
    unresolved = []
    through = {}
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
            if layer not in tech["limits"]:
                unresolved.append(segment)
                continue
            horizontal = abs(points[0][1] - points[1][1]) <= abs(points[0][0] - points[1][0])
            nearby = found(shapes, layer, points)
            widths = [across(w["box"], horizontal) for w in nearby if "shape" in w
                      and contains(w["box"], points[0]) and contains(w["box"], points[1])]

            # the narrowest wire that holds both nodes, which errs on the safe side,
            # else a chain of wires and pad pins
            if widths:
                width = min(widths)
            else:
                width, on_pin = covered(points, nearby, horizontal)
                part = "pad" if on_pin else part
            if width is None:
                unresolved.append(segment)
                continue
            density = segment["current_ma"] / width
            results.append((density / tech["limits"][layer], part, layer, segment["current_ma"], segment["line"],
                            "%.2f mA/um over %.2f um" % (density, width), tech["limits"][layer], "mA/um"))
        else:
            lower, upper = sorted(segment["layers"], key=tech["order"].get)
            nodes = dict(zip(segment["layers"], points))
            spread = {}
            for placement in found(near_vias, lower, [nodes[lower]]):
                via = layout["vias"][placement["name"]]
                if via["layers"] != [lower, upper] or via["cut"] not in tech["limits"]:
                    continue
                metals = {layer: via_metal(via, layer, placement) for layer in (lower, upper)}
                gap = max(distance(metals[layer], nodes[layer]) for layer in (lower, upper))
                joined = all(reaches(nodes[layer], layer, metals[layer], shapes) for layer in (lower, upper))
                if gap <= SNAP_UM and joined:
                    spread[id(placement)] = (gap, placement)
            if not spread:
                unresolved.append(segment)
                continue

            # The IR check joins a via's two metals by several resistors
            # between nodes on or near it, so the via carries their sum.
            placement = min(spread.values(), key=lambda item: item[0])[1]
            entry = through.setdefault(id(placement), {"placement": placement, "current_ma": 0.0, "part": part,
                                                       "largest": segment})
            entry["current_ma"] += segment["current_ma"]
            entry["part"] = "pad" if on_pad else entry["part"]
            if segment["current_ma"] > entry["largest"]["current_ma"]:
                entry["largest"] = segment

    for entry in through.values():
        via = layout["vias"][entry["placement"]["name"]]
        limit = tech["limits"][via["cut"]]
        per_cut = entry["current_ma"] / via["cuts"]
        results.append((per_cut / limit, entry["part"], via["cut"], entry["current_ma"], entry["largest"]["line"],
                        "%.3f mA a cut over %d cuts" % (per_cut, via["cuts"]), limit, "mA/cut"))
    return results, unresolved


# Grid of boxes by layer, to find the shapes and vias near a point
def index(items):
    grid = {}
    for layer, box, item in items:
        for i in range(int(math.floor(box[0] / GRID_UM)), int(math.floor(box[2] / GRID_UM)) + 1):
            for j in range(int(math.floor(box[1] / GRID_UM)), int(math.floor(box[3] / GRID_UM)) + 1):
                grid.setdefault((layer, i, j), []).append(item)
    return grid


def found(grid, layer, points):
    box = grown(merge([points[0][0], points[0][1]] * 2, [points[-1][0], points[-1][1]] * 2), TOLERANCE_UM)
    items = {}
    for i in range(int(math.floor(box[0] / GRID_UM)), int(math.floor(box[2] / GRID_UM)) + 1):
        for j in range(int(math.floor(box[1] / GRID_UM)), int(math.floor(box[3] / GRID_UM)) + 1):
            for item in grid.get((layer, i, j), []):
                items[id(item)] = item
    return list(items.values())


def distance(box, point):
    return math.hypot(max(box[0] - point[0], 0.0, point[0] - box[2]), max(box[1] - point[1], 0.0, point[1] - box[3]))


# A via node lies on the via's metal, or on a wire or pin that overlaps it
def reaches(node, layer, metal, shapes):
    if contains(metal, node):
        return True
    return any(contains(shape["box"], node) and overlaps(shape["box"], metal) for shape in found(shapes, layer, [node]))


def overlaps(box, other):
    return (box[0] <= other[2] + TOLERANCE_UM and other[0] <= box[2] + TOLERANCE_UM and
            box[1] <= other[3] + TOLERANCE_UM and other[1] <= box[3] + TOLERANCE_UM)


def across(box, horizontal):
    return (box[3] - box[1]) if horizontal else (box[2] - box[0])


def via_metal(via, layer, placement):
    return shifted(via["metals"].get(layer, via["box"]), placement["x"], placement["y"])


# Width of the metal under a segment that may cross several abutting wires
# and pins: the widest shape at each point, and the least of those along it
def covered(points, shapes, horizontal):
    (x0, y0), (x1, y1) = points
    spans = []
    for shape in shapes:
        box = grown(shape["box"], TOLERANCE_UM)
        low, high = 0.0, 1.0
        for start, step, bottom, top in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
            if step == 0:
                if not bottom <= start <= top:
                    low, high = 1.0, 0.0
            else:
                first, last = sorted(((bottom - start) / step, (top - start) / step))
                low, high = max(low, first), min(high, last)
        if low <= high:
            spans.append((low, high, across(shape["box"], horizontal), "pin" in shape))

    marks = sorted({0.0, 1.0} | {t for span in spans for t in span[:2]})
    width = None
    for low, high in zip(marks, marks[1:]):
        middle = (low + high) / 2
        widths = [span[2] for span in spans if span[0] <= middle <= span[1]]
        if not widths:
            return None, False
        width = max(widths) if width is None else min(width, max(widths))
    return width, any(span[3] for span in spans)


# ===========================================================================
# Report
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Holds the supply pads' wires and the core ring to the "
                                                 "DC current-density limits of the technology LEF.")
    parser.add_argument("--ir-dir", required=True, help="folder of the NET.current.csv files of the IR check")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--pad-lefs", nargs="+", required=True, help="LEFs of the pad cells and bond pads")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="supply nets")
    arguments = parser.parse_args()

    failures = 0
    try:
        paths = {net: os.path.join(arguments.ir_dir, "%s.current.csv" % net) for net in arguments.nets}
        for net, path in paths.items():
            if not os.path.isfile(path):
                raise CheckError("no current file %s: run the IR check of sign-off on a routed layout first" % path)
        for path in [arguments.def_file, arguments.tech_lef] + arguments.pad_lefs:
            if not os.path.isfile(path):
                raise CheckError("no file %s" % path)

        tech = read_tech_lef(arguments.tech_lef)
        macros = read_pad_lefs(arguments.pad_lefs)
        layout = read_def(arguments.def_file, set(arguments.nets), tech, macros)

        print("%-5s %-5s %-10s %-8s %-40s %-12s %s" % ("net", "part", "layer", "current", "density", "limit",
                                                       "use"))
        for net in arguments.nets:
            if net not in layout["nets"]:
                raise CheckError("net %s is not in the DEF" % net)
            results, unresolved = judge(net, paths[net], layout, tech)
            for segment in unresolved[:10]:
                print("FAIL: %s line %d: no DEF wire, DEF via or pad pin carries the segment %s %s to %s %s"
                      % (net, segment["line"], segment["layers"][0], segment["points"][0],
                         segment["layers"][1], segment["points"][1]))
            if unresolved:
                print("FAIL: %s: %d unresolved" % (net, len(unresolved)))
                failures += len(unresolved)
            if not results:
                raise CheckError("net %s: no segment of the pads or the ring in %s" % (net, paths[net]))

            results.sort(key=lambda r: -r[0])
            over = [r for r in results if r[0] > 1.0]
            for use, part, layer, current, line, text, limit, unit in (over[:20] or results[:5]):
                print("%-5s %-5s %-10s %-8s %-40s %-12s %.0f%%%s" % (
                    net, part, layer, "%.2f mA" % current, text, "%g %s" % (limit, unit),
                    100 * use, "  FAIL line %d" % line if use > 1.0 else ""))
            failures += len(over)
            worst = {part: max((r[0] for r in results if r[1] == part), default=0.0) for part in ("pad", "ring")}
            print("%s: %d segments and vias of the pads and ring, worst at %.1f%% of its limit "
                  "(pad %.1f%%, ring %.1f%%), %d over"
                  % (net, len(results), 100 * results[0][0], 100 * worst["pad"], 100 * worst["ring"], len(over)))
    except (OSError, CheckError) as error:
        print("FAIL: %s" % error)
        print("em check: FAIL")
        return 1

    print("em check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
