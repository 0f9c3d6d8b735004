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
    "west":  ["tdm_dac_out", "tdm_mic_out", "tdm_bclk", "tdm_fsync", "tdm_mic_in", "tdm_feed_in"],
    "north": ["irq", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "bypass"],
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
CENTRE_UM    = 10.0
TOP_LAYER    = "Metal5"
TDM_PREFIX   = "u_core.u_tdm_if."
SPI_PREFIX   = "u_core.u_spi_if."
FILL_MASTERS = re.compile(r"sg13g2_(fill|decap)_\d+$")
FLOP_MASTERS = re.compile(r"sg13g2_s?df")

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
    if lanes != 2 or len(coef) != 4 or history is None or hilbert is None:
        failures.append("expected 2 lanes of two coefficient SRAMs, 1 history and 1 Hilbert SRAM, "
                        "found %d coefficient SRAMs, %s, %s" % (len(coef), history, hilbert))
        return
    macros = list(coef.values()) + [history, hilbert]
    boxes = {name: outline(placed[name], sizes) for name in macros}

    # Orientation: pins face the lane channel or, in the south band, north
    for (lane, half), name in sorted(coef.items()):
        want = PINS_DOWN if half == "a" else PINS_UP
        if placed[name]["orient"] != want:
            failures.append("%s is %s, not %s" % (name, placed[name]["orient"], want))
    for label, name in (("history", history), ("Hilbert", hilbert)):
        if placed[name]["orient"] != PINS_UP:
            failures.append("%s SRAM is %s, not %s" % (label, placed[name]["orient"], PINS_UP))

    # Lanes: lane 0 flush with the west edge, lane 1 with the east edge,
    # both with the north edge; A above the channel, B below it
    row_um = 3.78
    for lane in range(lanes):
        a = boxes[coef[(lane, "a")]]
        b = boxes[coef[(lane, "b")]]
        side = "west" if lane == 0 else "east"
        edge = abs(a[0] - core[0]) if lane == 0 else abs(core[2] - a[2])
        if edge > 0.48 or abs(a[0] - b[0]) > 1e-3:
            failures.append("lane %d is not flush with the %s core edge" % (lane, side))
        if core[3] - a[3] > row_um:
            failures.append("lane %d is not flush with the north core edge" % lane)
        channel = a[1] - b[3]
        if channel < CHANNEL_UM - 1e-3:
            failures.append("lane %d channel is %.1f um, under %.0f" % (lane, channel, CHANNEL_UM))

    # South band: the history SRAM centred under the spine and below the
    # lanes with room for its read strip, the Hilbert SRAM south of it
    lanes_bottom = min(boxes[coef[(lane, "b")]][1] for lane in range(lanes))
    spine = [boxes[coef[(0, "a")]][2], boxes[coef[(1, "a")]][0]]
    spine_middle = (spine[0] + spine[1]) / 2
    for label, name in (("history", history), ("Hilbert", hilbert)):
        box = boxes[name]
        if abs((box[0] + box[2]) / 2 - spine_middle) > CENTRE_UM:
            failures.append("%s SRAM is not centred under the spine" % label)
    if boxes[history][3] > lanes_bottom - 2 * HALO_UM - 80.0 + 1e-3:
        failures.append("history SRAM leaves no read strip below the lanes")
    if boxes[hilbert][3] > boxes[history][1] - 2 * HALO_UM + 1e-3:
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

    # TDM interface: its region lies at the west core edge of the south
    # band, west of the history SRAM, and holds every cell of the interface
    region = layout["regions"].get("tdm_if")
    tdm_cells = [name for name in placed if name.startswith(TDM_PREFIX)]
    if region is None:
        failures.append("no region tdm_if")
    elif not tdm_cells:
        failures.append("no cell of %s" % TDM_PREFIX)
    else:
        if not (abs(region[0] - core[0]) < 1e-3 and region[2] <= boxes[history][0] - HALO_UM
                and region[3] <= lanes_bottom - HALO_UM + 1e-3):
            failures.append("region tdm_if is not at the west edge of the south band")
        outside = [name for name in tdm_cells if name in legal_cells and not inside(cells[name], region)]
        if outside:
            failures.append("%d cells of the TDM interface lie outside its region, such as %s"
                            % (len(outside), outside[0]))

    # SPI interface: its region lies at the north core edge in the spine
    region = layout["regions"].get("spi_if")
    spi_cells = [name for name in placed if name.startswith(SPI_PREFIX)]
    if region is None:
        failures.append("no region spi_if")
    elif not spi_cells:
        failures.append("no cell of %s" % SPI_PREFIX)
    else:
        if not (abs(region[3] - core[3]) < 1e-3 and region[0] >= spine[0] + HALO_UM - 1e-3
                and region[2] <= spine[1] - HALO_UM + 1e-3):
            failures.append("region spi_if is not at the north edge of the spine")
        outside = [name for name in spi_cells if name in legal_cells and not inside(cells[name], region)]
        if outside:
            failures.append("%d cells of the SPI interface lie outside its region, such as %s"
                            % (len(outside), outside[0]))

    # Lane registers at the SRAM pins: entry and clear inside their channel,
    # the read words in strips at the pins of their SRAM
    strip = 40.0
    for lane in range(lanes):
        a = boxes[coef[(lane, "a")]]
        b = boxes[coef[(lane, "b")]]
        channel = [a[0], b[3] + HALO_UM, a[2], a[1] - HALO_UM]
        areas = [(kind, channel) for kind in ("entry_", "memory_clear")]
        areas += [("read_word_a", [a[0], channel[3] - strip, a[2], channel[3]]),
                  ("read_word_b", [a[0], channel[1], a[2], channel[1] + strip])]
        prefix = "u_core.g_lane[%d].u_lane." % lane
        registers = [name for name in cells
                     if name.startswith(prefix) and FLOP_MASTERS.match(placed[name]["master"])]
        if "lane%d_entry" % lane not in layout["regions"]:
            failures.append("no region lane%d_entry" % lane)
        for kind, area in areas:
            members = [name for name in registers if name.startswith(prefix + kind)]
            outside = [name for name in members if name in legal_cells and not inside(cells[name], area)]
            if not members:
                failures.append("no register %s%s* in lane %d" % (prefix, kind, lane))
            elif outside:
                failures.append("%d registers %s%s* lie outside their area, such as %s"
                                % (len(outside), prefix, kind, outside[0]))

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
    counted = [box for name, box in cells.items() if not FILL_MASTERS.match(placed[name]["master"])]
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in counted + list(boxes.values()))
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
