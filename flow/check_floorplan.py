#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed layout held to the floorplan
# ---------------------------------------------------------------------------

import argparse
import re
import sys

# ===========================================================================
# Floorplan
# ===========================================================================
# Signal pads of each side, in order: west and east from south to north,
# north and south from west to east.
PAD_SIDES = {
    "west":  ["tdm_dac_out", "tdm_mic_out", "tdm_feed_in", "tdm_mic_in", "tdm_fsync", "tdm_bclk"],
    "north": ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq", "bypass"],
    "east":  ["scan_out_0", "scan_in_0", "scan_out_1", "scan_in_1",
              "scan_out_2", "scan_in_2", "scan_out_3", "scan_in_3"],
    "south": ["rst_n", "clk", "scan_en", "test_mode"],
}
PADS_PER_SIDE = 12

COEF_MASTER    = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
HISTORY_MASTER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
HILBERT_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"

HALO_UM      = 40.0
CHANNEL_UM   = 350.0
GAP_MAX_UM   = 160.0
CENTRE_UM    = 10.0
TOP_LAYER    = "Metal5"
TDM_PREFIX   = "u_core.u_tdm_if."
FILL_MASTERS = re.compile(r"sg13g2_(fill|decap)_\d+$")

# DEF orientation of a macro whose pins face down (R0) or up (MX)
PINS_DOWN = "N"
PINS_UP   = "FS"


# ===========================================================================
# Reading
# ===========================================================================
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {}
    layout["dbu"] = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(v) for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
    layout["die"] = [v / layout["dbu"] for v in die]

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        name = words[1].replace("\\", "")
        entry = {"master": words[2], "placed": False, "halo": None}
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        if place:
            entry["placed"] = True
            entry["x"] = float(place.group(2)) / layout["dbu"]
            entry["y"] = float(place.group(3)) / layout["dbu"]
            entry["orient"] = place.group(4)
        halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", item)
        if halo:
            entry["halo"] = [float(v) / layout["dbu"] for v in halo.groups()]
        components[name] = entry
    layout["components"] = components

    layout["regions"] = {}
    for item in statements(text, "REGIONS"):
        words = item.split()
        box = [float(v) / layout["dbu"] for v in re.findall(r"\( (\S+) (\S+) \)", item)[0] +
               re.findall(r"\( (\S+) (\S+) \)", item)[1]]
        layout["regions"][words[1]] = box

    layout["blockages"] = []
    for item in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in item:
            corners = re.findall(r"\( (\S+) (\S+) \)", item)
            box = [float(v) / layout["dbu"] for v in corners[0] + corners[1]]
            layout["blockages"].append({"box": box, "soft": "+ SOFT" in item})

    layout["routed_layers"] = set()
    for item in statements(text, "NETS"):
        layout["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
    return layout


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ===========================================================================
# Geometry
# ===========================================================================
def outline(entry, sizes):
    width, height = sizes[entry["master"]]
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [entry["x"], entry["y"], entry["x"] + width, entry["y"] + height]


def overlaps(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def inside(inner, outer, slack=1e-3):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack and
            inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


# ===========================================================================
# Checks
# ===========================================================================
def check(layout, sizes, settings, core, legalized, failures):
    components = layout["components"]
    placed = {name: entry for name, entry in components.items() if entry["placed"]}
    die = layout["die"]

    # Macros by query
    coef = {}
    history = hilbert = None
    for name, entry in placed.items():
        if entry["master"] == COEF_MASTER:
            match = re.search(r"g_lane\[(\d+)\]\.u_lane\.u_coef_(a|b)\.", name)
            if not match:
                failures.append("coefficient SRAM %s has no lane in its path" % name)
                continue
            coef[(int(match.group(1)), match.group(2))] = name
        elif entry["master"] == HISTORY_MASTER:
            history = name
        elif entry["master"] == HILBERT_MASTER:
            hilbert = name
    lanes = len({lane for lane, _ in coef})
    if (lanes not in (2, 4) or len(coef) != 2 * lanes or history is None or hilbert is None):
        failures.append("expected 2 or 4 lanes of two coefficient SRAMs, 1 history and 1 Hilbert SRAM, "
                        "found %d coefficient SRAMs, %s, %s" % (len(coef), history, hilbert))
        return
    per_column = lanes // 2
    macros = list(coef.values()) + [history, hilbert]
    boxes = {name: outline(placed[name], sizes) for name in macros}

    # Orientation: pins face the lane channel or, in the spine, the logic
    for (lane, half), name in sorted(coef.items()):
        want = PINS_DOWN if half == "a" else PINS_UP
        if placed[name]["orient"] != want:
            failures.append("%s is %s, not %s" % (name, placed[name]["orient"], want))
    if placed[history]["orient"] != PINS_DOWN:
        failures.append("history SRAM is %s, not %s" % (placed[history]["orient"], PINS_DOWN))
    if placed[hilbert]["orient"] != PINS_UP:
        failures.append("Hilbert SRAM is %s, not %s" % (placed[hilbert]["orient"], PINS_UP))

    # Lanes: the first half in the west column, the rest in the east; A
    # above the channel, B below it
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    history_middle_y = (boxes[history][1] + boxes[history][3]) / 2
    for lane in range(lanes):
        a = boxes[coef[(lane, "a")]]
        b = boxes[coef[(lane, "b")]]
        side = "west" if lane < per_column else "east"
        west = a[2] < middle_x and b[2] < middle_x
        east = a[0] > middle_x and b[0] > middle_x
        if (side == "west" and not west) or (side == "east" and not east):
            failures.append("lane %d is not in the %s column" % (lane, side))
        channel = a[1] - b[3]
        if channel < CHANNEL_UM - 1e-3:
            failures.append("lane %d channel is %.1f um, under %.0f" % (lane, channel, CHANNEL_UM))
        if per_column == 1:
            # One lane a column, centred on the history SRAM
            if abs((a[3] + b[1]) / 2 - history_middle_y) > CENTRE_UM:
                failures.append("lane %d is not centred on the history SRAM" % lane)
        else:
            # Two lanes a column, the even one in the north quadrant
            north = b[1] > middle_y
            south = a[3] < middle_y
            if (lane % 2 == 0 and not north) or (lane % 2 == 1 and not south):
                failures.append("lane %d is not in its %s quadrant" % (lane, "north" if lane % 2 == 0 else "south"))
    if per_column == 2:
        for north, south in ((0, 1), (2, 3)):
            gap = boxes[coef[(north, "b")]][1] - boxes[coef[(south, "a")]][3]
            if gap > GAP_MAX_UM:
                failures.append("gap between lanes %d and %d is %.1f um" % (north, south, gap))

    # Spine: history at mid-height, Hilbert SRAM south of it
    west_lanes = [boxes[coef[(lane, half)]] for lane in range(per_column) for half in "ab"]
    east_lanes = [boxes[coef[(lane, half)]] for lane in range(per_column, lanes) for half in "ab"]
    spine = [max(box[2] for box in west_lanes), core[1], min(box[0] for box in east_lanes), core[3]]
    for name in (history, hilbert):
        if not inside(boxes[name], spine):
            failures.append("%s is not in the spine" % name)
    if abs(history_middle_y - middle_y) > 50:
        failures.append("history SRAM is not at mid-height")
    if boxes[hilbert][3] > boxes[history][1]:
        failures.append("Hilbert SRAM is not south of the history SRAM")

    # Legal macros: inside the core, on the manufacturing grid, apart
    for name in macros:
        entry = placed[name]
        if not inside(boxes[name], core):
            failures.append("%s lies outside the core" % name)
        for value in (entry["x"], entry["y"]):
            if abs(value * 200 - round(value * 200)) > 1e-6:
                failures.append("%s is off the 5 nm grid" % name)
        for other in macros:
            if other < name and overlaps(boxes[name], boxes[other]):
                failures.append("%s overlaps %s" % (name, other))

    # Halos: set on each SRAM, and free of cells
    halo_boxes = []
    for name in macros:
        halo = placed[name]["halo"]
        if halo is None or min(halo) < HALO_UM - 1e-3:
            failures.append("%s has a halo of %s, not %.0f um" % (name, halo, HALO_UM))
        halo_boxes.append((name, grown(boxes[name], HALO_UM - 1e-3)))
    ring = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
    cells = {name: outline(entry, sizes) for name, entry in placed.items()
             if name not in macros and not entry["master"].startswith(ring)}
    # Cells stand where they belong only once legalized
    legal_cells = cells if legalized else {}
    for name, box in legal_cells.items():
        for macro, halo in halo_boxes:
            if overlaps(box, halo):
                failures.append("cell %s stands in the halo of %s" % (name, macro))
                break

    # Routing-only areas: a strip between the west core edge and the west
    # lanes, and the gap between two lanes of the west column, each under a
    # hard blockage with nothing but fill in it
    west_edge = min(box[0] for box in west_lanes)
    routes_only = []
    if west_edge > core[0] + 1e-3:
        routes_only.append(("strip west of the west lanes", [core[0], core[1], west_edge, core[3]]))
    if per_column == 2:
        routes_only.append(("gap between lanes 0 and 1",
                            [core[0], boxes[coef[(1, "a")]][3], boxes[coef[(1, "a")]][2], boxes[coef[(0, "b")]][1]]))
    for label, area in routes_only:
        if not any(not b["soft"] and inside(area, b["box"]) for b in layout["blockages"]):
            failures.append("no hard placement blockage covers the %s" % label)
        for name, box in legal_cells.items():
            if overlaps(box, area) and not FILL_MASTERS.match(placed[name]["master"]):
                failures.append("cell %s stands in the %s" % (name, label))
                break

    # TDM interface: its region lies in the spine south of the history SRAM
    # on its west side, and holds every cell of the interface
    region = layout["regions"].get("tdm_if")
    tdm_cells = [name for name in placed if name.startswith(TDM_PREFIX)]
    if region is None:
        failures.append("no region tdm_if")
    elif not tdm_cells:
        failures.append("no cell of %s" % TDM_PREFIX)
    else:
        history_middle = (boxes[history][0] + boxes[history][2]) / 2
        if not (region[0] >= spine[0] and region[2] <= history_middle and region[3] <= boxes[history][1]):
            failures.append("region tdm_if is not in the spine south-west of the history SRAM")
        outside = [name for name in tdm_cells if name in legal_cells and not inside(cells[name], region)]
        if outside:
            failures.append("%d cells of the TDM interface lie outside its region, such as %s"
                            % (len(outside), outside[0]))

    # Pads: 12 a side, the signal pads on their sides in order
    pads = {name: entry for name, entry in placed.items() if entry["master"].startswith("sg13g2_IOPad")}
    side_of = {}
    for name, entry in pads.items():
        box = outline(entry, sizes)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                     "south": centre[1] - die[1], "north": die[3] - centre[1]}
        side_of[name] = (min(distances, key=distances.get), centre)
    for side in PAD_SIDES:
        count = sum(1 for s, _ in side_of.values() if s == side)
        if count != PADS_PER_SIDE:
            failures.append("%s side has %d pads, not %d" % (side, count, PADS_PER_SIDE))
    for side, ports in PAD_SIDES.items():
        along = 1 if side in ("west", "east") else 0
        found = []
        for port in ports:
            name = "u_pad_%s.u_cell" % port
            if name not in side_of:
                failures.append("no pad cell %s" % name)
                continue
            if side_of[name][0] != side:
                failures.append("pad %s is on the %s side, not %s" % (port, side_of[name][0], side))
            found.append((side_of[name][1][along], port))
        order = [port for _, port in sorted(found)]
        if order != [port for port in ports if "u_pad_%s.u_cell" % port in side_of]:
            failures.append("%s pads stand in the order %s" % (side, " ".join(order)))

    # Signal layers
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        failures.append("MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), TOP_LAYER))
    above = sorted(layer for layer in layout["routed_layers"] if layer.startswith("TopMetal"))
    if above:
        failures.append("signal wires on %s" % " ".join(above))

    # Utilization, for the outline at RTL freeze
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in list(cells.values()) + list(boxes.values()))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print("utilization %.1f%% of a %.0f x %.0f um core" % (100 * area / core_area, core[2] - core[0], core[3] - core[1]))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    parser.add_argument("--core", required=True, type=float, nargs=4, metavar=("LLX", "LLY", "URX", "URY"),
                        help="core area in um")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of every master")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet: hold only macros, blockages, regions, pads and settings")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    settings = read_settings(args.config)
    failures = []
    check(layout, sizes, settings, args.core, not args.global_placement, failures)

    for failure in failures:
        print("FAIL: " + failure)
    print("floorplan check: %s (%d failures)" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
