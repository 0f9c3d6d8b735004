#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : four-lane layout held to its floorplan
# ---------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import check_floorplan as base  # noqa: E402

# ===========================================================================
# Floorplan
# ===========================================================================
LANES        = 4
WEST_LANES   = (0, 1)
NORTH_LANES  = (0, 2)
HALO_UM      = 40.0
CHANNEL_UM   = 350.0
STRIP_UM     = 40.0
ROW_UM       = 3.78
SITE_UM      = 0.48
CSR_DEPTH_UM = 250.0
SCAN_CHAINS  = 4

TDM_PREFIX     = "u_core.u_tdm_if."
SPI_PREFIX     = "u_core.u_spi_if."
SHIFTER_PREFIX = "u_core.u_shifter."
CSR_PREFIX     = "u_core.u_csr."
FLOP_MASTERS   = re.compile(r"sg13g2_s?df")
SCAN_MASTERS   = re.compile(r"sg13g2_sdf")

# Version tie cells and the partner of the other value for each. Metal2
# runs north-south on a 0.48 um pitch from the die origin, and both kit tie
# cells have their output pin in the same column of the footprint, so the
# partner stands in the row above or below at the same x, where both pins
# lie under one Metal2 track. On a routed layout the bit's net owns a
# Metal2 strap on that track over both pins, with its Via1 on one of them.
VERSION_TIE     = re.compile(r"u_core\.u_csr\.g_version\[(\d+)\]\.")
VERSION_FIELD   = 4
TIE_OUTPUT      = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
TIE_OTHER       = {"sg13g2_tiehi": "sg13g2_tielo", "sg13g2_tielo": "sg13g2_tiehi"}
METAL2_PITCH_UM = 0.48
METAL2_WIDTH_UM = 0.20
KIT_VIA         = re.compile(r"^(Via\d|TopVia\d)_")


# ===========================================================================
# Checks
# ===========================================================================
def find_macros(placed, failures):
    coef = {}
    history = hilbert = None
    for name, entry in placed.items():
        if entry["master"] == base.COEF_MASTER:
            match = re.search(r"g_lane\[(\d+)\]\.u_lane\.u_coef_(a|b)\.", name)
            if not match:
                failures.append("coefficient SRAM %s has no lane in its path" % name)
                continue
            coef[(int(match.group(1)), match.group(2))] = name
        elif entry["master"] == base.HISTORY_MASTER:
            history = name
        elif entry["master"] == base.HILBERT_MASTER:
            hilbert = name
    expected = {(lane, half) for lane in range(LANES) for half in "ab"}
    if set(coef) != expected or history is None or hilbert is None:
        failures.append("expected lanes 0 to 3 of two coefficient SRAMs, 1 history and 1 Hilbert SRAM, "
                        "found %s, %s, %s" % (sorted(coef), history, hilbert))
        return None
    return coef, history, hilbert


def check_region(layout, cells, legal_cells, name, prefix, placed, failures, flops_only=False):
    region = layout["regions"].get(name)
    members = [cell for cell in cells if cell.startswith(prefix)
               and (not flops_only or FLOP_MASTERS.match(placed[cell]["master"]))]
    if region is None:
        failures.append("no region %s" % name)
        return None
    if not members:
        failures.append("no cell of %s" % prefix)
        return region
    outside = [cell for cell in members if cell in legal_cells and not base.inside(cells[cell], region)]
    if outside:
        failures.append("%d cells of %s lie outside region %s, such as %s" % (len(outside), prefix, name, outside[0]))
    return region


def check_chains(path, placed, failures):
    if not os.path.exists(path):
        failures.append("no scan chain file %s" % path)
        return
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                chains.append(words)
    if len(chains) != SCAN_CHAINS:
        failures.append("%d scan chains, not %d" % (len(chains), SCAN_CHAINS))
        return
    seen = set()
    lengths = []
    for index, words in enumerate(chains):
        if words[0] != "scan_in[%d]" % index or words[-1] != "scan_out[%d]" % index:
            failures.append("chain %d runs from %s to %s" % (index, words[0], words[-1]))
        flops = [word.rsplit(":", 1) for word in words[1:-1]]
        lengths.append(len(flops))
        risen = False
        for flop, edge in flops:
            if flop in seen:
                failures.append("flip-flop %s stands in two chains" % flop)
            seen.add(flop)
            if edge == "rise":
                risen = True
            elif risen:
                failures.append("falling-edge flip-flop %s follows a rising-edge one in chain %d" % (flop, index))
                break
    if max(lengths) - min(lengths) > 1:
        failures.append("chain lengths %s differ by more than one" % lengths)
    scan_flops = {name for name, entry in placed.items()
                  if SCAN_MASTERS.match(entry["master"]) and not name.startswith("spare_")}
    missing = scan_flops - seen
    if missing:
        failures.append("%d scan flip-flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    print("scan chains: %s flip-flops" % " ".join(str(length) for length in lengths))


def read_tie_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:1] == ["END"] and words[1:2] == [pin]:
                    pin = None
                elif words[:1] == ["RECT"] and macro in TIE_OUTPUT and pin == TIE_OUTPUT[macro]:
                    box = tuple(float(v) for v in words[1:5])
                    if macro not in pins or box[3] - box[1] > pins[macro][3] - pins[macro][1]:
                        pins[macro] = box
    return pins


def pin_box(entry, sizes, pins):
    width, height = sizes[entry["master"]]
    x1, y1, x2, y2 = pins[entry["master"]]
    if entry["orient"] in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if entry["orient"] in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (entry["x"] + x1, entry["y"] + y1, entry["x"] + x2, entry["y"] + y2)


def pin_tracks(box):
    half = METAL2_WIDTH_UM / 2
    first = math.ceil((box[0] + half) / METAL2_PITCH_UM - 1e-6)
    last = math.floor((box[2] - half) / METAL2_PITCH_UM + 1e-6)
    return set(range(first, last + 1))


def read_net_routes(path, tie_names, failures):
    """Metal2 wires and Via1 cuts of the nets that the named cells drive."""
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    via_layers = {}
    for item in base.statements(text, "VIAS"):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
        if layers:
            via_layers[item.split()[1]] = layers.group(2)

    routes = {}
    for item in base.statements(text, "NETS"):
        drivers = [name.replace("\\", "") for name, _ in re.findall(r"\( (\S+) (L_HI|L_LO) \)", item)]
        owner = [name for name in drivers if name in tie_names]
        if not owner:
            continue
        wires, cuts = [], []
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", item)[1:]:
            part = re.split(r"\s\+ ", part)[0]
            part = re.sub(r"RECT \( \S+ \S+ \S+ \S+ \)|MASK \d+|STYLE \d+|TAPER(?:RULE \S+)?|SHAPE \S+", " ", part)
            tokens = re.findall(r"\( [^)]* \)|\S+", part)
            layer, point, path = tokens[0], None, []
            for token in tokens[1:]:
                if token.startswith("("):
                    values = token[1:-1].split()
                    if point is None and "*" in values[:2]:
                        failures.append("routing of %s starts with a relative point" % item.split()[1])
                        break
                    x = point[0] if values[0] == "*" else float(values[0]) / dbu
                    y = point[1] if values[1] == "*" else float(values[1]) / dbu
                    extension = float(values[2]) / dbu if len(values) > 2 else None
                    point = (x, y)
                    path.append((x, y, extension))
                elif point is not None:
                    match = KIT_VIA.match(token)
                    cut = via_layers.get(token) or (match.group(1) if match else None)
                    if cut is None:
                        failures.append("via %s of %s has no known cut layer" % (token, item.split()[1]))
                        continue
                    cuts.append((cut, point[0], point[1]))
                else:
                    failures.append("unparsed routing '%s' of %s" % (token, item.split()[1]))
            if layer == "Metal2":
                for start, end in zip(path, path[1:]):
                    wires.append((start, end))
        for name in owner:
            routes[name] = (wires, cuts)
    return routes


def strap_span(wires, track_x):
    """Intervals that Metal2 wires cover on a north-south track."""
    half = METAL2_WIDTH_UM / 2
    spans = []
    for (x1, y1, ext1), (x2, y2, ext2) in wires:
        if abs(x1 - track_x) > 1e-3 or abs(x2 - track_x) > 1e-3:
            continue
        low, high = sorted(((y1, ext1), (y2, ext2)))
        spans.append((low[0] - (half if low[1] is None else low[1]),
                      high[0] + (half if high[1] is None else high[1])))
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1] + 1e-3:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def tie_outputs_in_nets(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        return None
    return {name.replace("\\", "") for name, _ in re.findall(r"\( (\S+) (L_HI|L_LO) \)", match.group(1))}


def check_version_partners(def_file, layout, sizes, lef_files, straps, failures):
    placed = {name: entry for name, entry in layout["components"].items() if entry["placed"]}
    pins = read_tie_pins(lef_files)
    if set(pins) != set(TIE_OUTPUT):
        failures.append("no output pin of %s in the LEF files" % " and ".join(sorted(set(TIE_OUTPUT) - set(pins))))
        return
    connected = tie_outputs_in_nets(def_file)
    if connected is None:
        failures.append("no NETS section in %s" % def_file)
        return

    ties = {}
    for name, entry in placed.items():
        match = VERSION_TIE.match(name)
        if match and entry["master"] in TIE_OUTPUT and name in connected:
            ties.setdefault(int(match.group(1)), []).append(name)
    open_ties = [name for name, entry in placed.items()
                 if entry["master"] in TIE_OUTPUT and name not in connected]
    routes = read_net_routes(def_file, {found[0] for found in ties.values() if len(found) == 1},
                             failures) if straps else {}

    taken = set()
    for bit in range(VERSION_FIELD):
        found = ties.get(bit, [])
        if len(found) != 1:
            failures.append("version bit %d: %d tie cells drive it, expected 1" % (bit, len(found)))
            continue
        tie = placed[found[0]]
        tie_pin = pin_box(tie, sizes, pins)
        partners = []
        for name in open_ties:
            entry = placed[name]
            if (name not in taken and entry["master"] == TIE_OTHER[tie["master"]]
                    and abs(abs(entry["y"] - tie["y"]) - ROW_UM) < 1e-3 and abs(entry["x"] - tie["x"]) < 1e-3):
                shared = pin_tracks(tie_pin) & pin_tracks(pin_box(entry, sizes, pins))
                if shared:
                    partners.append((name, min(shared)))
        if not partners:
            failures.append("version bit %d: no %s with an open output in the row above or below %s at its x, "
                            "with both output pins under one Metal2 track"
                            % (bit, TIE_OTHER[tie["master"]], found[0]))
            continue
        name, track = partners[0]
        taken.add(name)
        partner = placed[name]
        track_x = track * METAL2_PITCH_UM
        print("version bit %d: %s %s at %.2f %.2f %s, partner %s %s at %.2f %.2f %s, Metal2 track x %.2f"
              % (bit, tie["master"], found[0], tie["x"], tie["y"], tie["orient"], partner["master"], name,
                 partner["x"], partner["y"], partner["orient"], track_x))
        if not straps:
            continue

        # Strap on the routed layout
        if found[0] not in routes:
            failures.append("version bit %d: no routing found for the net of %s" % (bit, found[0]))
            continue
        wires, cuts = routes[found[0]]
        partner_pin = pin_box(partner, sizes, pins)
        on_pins = [(which, x, y) for cut, x, y in cuts if cut == "Via1"
                   for which, box in (("tie", tie_pin), ("partner", partner_pin))
                   if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if len(on_pins) != 1:
            failures.append("version bit %d: %d Via1 cuts on the two output pins, expected 1" % (bit, len(on_pins)))
            continue
        which, via_x, via_y = on_pins[0]
        if abs(via_x - track_x) > 1e-3:
            failures.append("version bit %d: Via1 on the %s's output at x %.3f, off the Metal2 track at %.2f"
                            % (bit, which, via_x, track_x))
            continue
        low = min(tie_pin[1], partner_pin[1])
        high = max(tie_pin[3], partner_pin[3])
        spans = strap_span(wires, track_x)
        strap = [span for span in spans if span[0] <= low + 1e-3 and span[1] >= high - 1e-3]
        if not strap:
            failures.append("version bit %d: no Metal2 of its net on x %.2f from %.2f to %.2f over both output pins "
                            "(Metal2 there: %s)" % (bit, track_x, low, high,
                                                   ", ".join("%.2f to %.2f" % span for span in spans) or "none"))
            continue
        print("version bit %d: Metal2 strap at x %.2f from %.2f to %.2f, Via1 on the %s's output at y %.2f"
              % (bit, track_x, strap[0][0], strap[0][1], which, via_y))


def check(layout, sizes, settings, core, legalized, chain_file, failures):
    components = layout["components"]
    placed = {name: entry for name, entry in components.items() if entry["placed"]}
    die = layout["die"]

    found = find_macros(placed, failures)
    if found is None:
        return
    coef, history, hilbert = found
    macros = list(coef.values()) + [history, hilbert]
    boxes = {name: base.outline(placed[name], sizes) for name in macros}

    # Orientation: pins face the lane channel or, in the spine, north
    for (lane, half), name in sorted(coef.items()):
        want = base.PINS_DOWN if half == "a" else base.PINS_UP
        if placed[name]["orient"] != want:
            failures.append("%s is %s, not %s" % (name, placed[name]["orient"], want))
    for label, name in (("history", history), ("Hilbert", hilbert)):
        if placed[name]["orient"] != base.PINS_UP:
            failures.append("%s SRAM is %s, not %s" % (label, placed[name]["orient"], base.PINS_UP))

    # Lane quadrants: lanes 0 and 1 flush west, 2 and 3 flush east, lanes 0
    # and 2 flush north, 1 and 3 flush south; A above the channel, B below
    a_box = {lane: boxes[coef[(lane, "a")]] for lane in range(LANES)}
    b_box = {lane: boxes[coef[(lane, "b")]] for lane in range(LANES)}
    for lane in range(LANES):
        a, b = a_box[lane], b_box[lane]
        west = lane in WEST_LANES
        edge = abs(a[0] - core[0]) if west else abs(core[2] - a[2])
        if edge > SITE_UM or abs(a[0] - b[0]) > 1e-3:
            failures.append("lane %d is not flush with the %s core edge" % (lane, "west" if west else "east"))
        if lane in NORTH_LANES:
            if core[3] - a[3] > ROW_UM:
                failures.append("lane %d is not flush with the north core edge" % lane)
        elif b[1] - core[1] > ROW_UM:
            failures.append("lane %d is not flush with the south core edge" % lane)
        channel = a[1] - b[3]
        if channel < CHANNEL_UM - 1e-3:
            failures.append("lane %d channel is %.1f um, under %.0f" % (lane, channel, CHANNEL_UM))
    for north, south in ((0, 1), (2, 3)):
        gap = b_box[north][1] - a_box[south][3]
        if gap < 2 * HALO_UM - 1e-3:
            failures.append("lanes %d and %d stand %.1f um apart, under two halos" % (north, south, gap))

    # Spine: the history SRAM inside it, level with the south lanes'
    # channels, pins north, and no SRAM above it; the Hilbert SRAM south of
    # it
    spine = [a_box[0][2], a_box[2][0]]
    hist = boxes[history]
    south_channel = [max(b_box[1][3], b_box[3][3]), min(a_box[1][1], a_box[3][1])]
    if hist[0] < spine[0] + 2 * HALO_UM - 1e-3 or hist[2] > spine[1] - 2 * HALO_UM + 1e-3:
        failures.append("history SRAM is not inside the spine, two halos from the lanes")
    if hist[1] < south_channel[0] - 1e-3 or hist[3] > south_channel[1] + 1e-3:
        failures.append("history SRAM is not level with the south lanes' channels")
    for name, box in boxes.items():
        if name != history and box[1] >= hist[3] and box[0] < spine[1] and box[2] > spine[0]:
            failures.append("%s stands in the spine north of the history SRAM" % name)
    if boxes[hilbert][3] > hist[1] - 2 * HALO_UM + 1e-3:
        failures.append("Hilbert SRAM is not south of the history SRAM")

    # Legal macros: inside the core, on the manufacturing grid, apart
    for name in macros:
        entry = placed[name]
        if not base.inside(boxes[name], core):
            failures.append("%s lies outside the core" % name)
        for value in (entry["x"], entry["y"]):
            if abs(value * 200 - round(value * 200)) > 1e-6:
                failures.append("%s is off the 5 nm grid" % name)
        for other in macros:
            if other < name and base.overlaps(boxes[name], boxes[other]):
                failures.append("%s overlaps %s" % (name, other))

    # Halos: set on each SRAM, and free of cells
    halo_boxes = []
    for name in macros:
        halo = placed[name]["halo"]
        if halo is None or min(halo) < HALO_UM - 1e-3:
            failures.append("%s has a halo of %s, not %.0f um" % (name, halo, HALO_UM))
        halo_boxes.append((name, base.grown(boxes[name], HALO_UM - 1e-3)))
    ring = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
    cells = {name: base.outline(entry, sizes) for name, entry in placed.items()
             if name not in macros and not entry["master"].startswith(ring)}
    legal_cells = cells if legalized else {}
    for name, box in legal_cells.items():
        for macro, halo in halo_boxes:
            if base.overlaps(box, halo):
                failures.append("cell %s stands in the halo of %s" % (name, macro))
                break

    # TDM interface and shifter in the band between the Hilbert and history
    # SRAMs, the TDM interface on its west side
    band = [spine[0], boxes[hilbert][3] + HALO_UM, spine[1], hist[1] - HALO_UM]
    tdm = check_region(layout, cells, legal_cells, "tdm_if", TDM_PREFIX, placed, failures)
    shifter = check_region(layout, cells, legal_cells, "shifter", SHIFTER_PREFIX, placed, failures)
    for label, region in (("tdm_if", tdm), ("shifter", shifter)):
        if region is not None and not base.inside(region, base.grown(band, HALO_UM)):
            failures.append("region %s is not in the band between the Hilbert and history SRAMs" % label)
    if tdm is not None and (tdm[0] + tdm[2]) / 2 >= (hist[0] + hist[2]) / 2:
        failures.append("region tdm_if is not on the west side of the history SRAM")

    # SPI interface at the north edge of the spine, register file below it
    spi = check_region(layout, cells, legal_cells, "spi_if", SPI_PREFIX, placed, failures)
    if spi is not None and not (abs(spi[3] - core[3]) < 1e-3 and spi[0] >= spine[0] + HALO_UM - 1e-3
                                and spi[2] <= spine[1] - HALO_UM + 1e-3):
        failures.append("region spi_if is not at the north edge of the spine")
    csr = check_region(layout, cells, legal_cells, "csr", CSR_PREFIX, placed, failures, flops_only=True)
    if csr is not None and (core[3] - csr[1] > CSR_DEPTH_UM or csr[0] < spine[0] + HALO_UM - 1e-3
                            or csr[2] > spine[1] - HALO_UM + 1e-3):
        failures.append("region csr is not at the north edge of the spine")

    # Lane registers at the SRAM pins: entry and clear inside their channel,
    # the read words in strips at the pins of their SRAM; the history read
    # strip above the history SRAM's pins
    for lane in range(LANES):
        a, b = a_box[lane], b_box[lane]
        channel = [a[0], b[3] + HALO_UM, a[2], a[1] - HALO_UM]
        areas = [(kind, channel) for kind in ("entry_", "memory_clear")]
        areas += [("read_word_a", [a[0], channel[3] - STRIP_UM, a[2], channel[3]]),
                  ("read_word_b", [a[0], channel[1], a[2], channel[1] + STRIP_UM])]
        prefix = "u_core.g_lane[%d].u_lane." % lane
        registers = [name for name in cells
                     if name.startswith(prefix) and FLOP_MASTERS.match(placed[name]["master"])]
        for kind, area in areas:
            members = [name for name in registers if name.startswith(prefix + kind)]
            outside = [name for name in members if name in legal_cells and not base.inside(cells[name], area)]
            if not members:
                failures.append("no register %s%s* in lane %d" % (prefix, kind, lane))
            elif outside:
                failures.append("%d registers %s%s* lie outside their area, such as %s"
                                % (len(outside), prefix, kind, outside[0]))
    strip = [hist[0], hist[3] + HALO_UM, hist[2], hist[3] + HALO_UM + STRIP_UM]
    read = [name for name in cells if name.startswith("u_core.u_history.read_word")]
    if not read:
        failures.append("no register u_core.u_history.read_word*")
    outside = [name for name in read if name in legal_cells and not base.inside(cells[name], strip)]
    if outside:
        failures.append("%d history read registers lie outside the strip at its pins, such as %s"
                        % (len(outside), outside[0]))

    # Pads: 12 a side, the signal pads on their sides in the 1.x order
    pads = {name: entry for name, entry in placed.items() if entry["master"].startswith("sg13g2_IOPad")}
    side_of = {}
    for name, entry in pads.items():
        box = base.outline(entry, sizes)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                     "south": centre[1] - die[1], "north": die[3] - centre[1]}
        side_of[name] = (min(distances, key=distances.get), centre)
    for side in base.PAD_SIDES:
        count = sum(1 for s, _ in side_of.values() if s == side)
        if count != base.PADS_PER_SIDE:
            failures.append("%s side has %d pads, not %d" % (side, count, base.PADS_PER_SIDE))
    for side, ports in base.PAD_SIDES.items():
        along = 1 if side in ("west", "east") else 0
        found_pads = []
        for port in ports:
            name = "u_pad_%s.u_cell" % port
            if name not in side_of:
                failures.append("no pad cell %s" % name)
                continue
            if side_of[name][0] != side:
                failures.append("pad %s is on the %s side, not %s" % (port, side_of[name][0], side))
            found_pads.append((side_of[name][1][along], port))
        order = [port for _, port in sorted(found_pads)]
        if order != [port for port in ports if "u_pad_%s.u_cell" % port in side_of]:
            failures.append("%s pads stand in the order %s" % (side, " ".join(order)))

    # Scan chains
    if chain_file:
        check_chains(chain_file, placed, failures)

    # Signal layers
    if settings.get("MAX_ROUTING_LAYER") != base.TOP_LAYER:
        failures.append("MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), base.TOP_LAYER))
    above = sorted(layer for layer in layout["routed_layers"] if layer.startswith("TopMetal"))
    if above:
        failures.append("signal wires on %s" % " ".join(above))

    counted = [box for name, box in cells.items() if not base.FILL_MASTERS.match(placed[name]["master"])]
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in counted + list(boxes.values()))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print("utilization %.1f%% of a %.0f x %.0f um core" % (100 * area / core_area, core[2] - core[0], core[3] - core[1]))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF of the four-lane die and its flow settings "
                                                 "to the floorplan.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--config", default="chip4/flow/config.mk", help="flow settings")
    parser.add_argument("--core", required=True, type=float, nargs=4, metavar=("LLX", "LLY", "URX", "URY"),
                        help="core area in um")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of every master")
    parser.add_argument("--chains", help="scan chain order file (default: scan_chains.txt beside the DEF)")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet: hold only macros, regions, pads, chains and settings")
    parser.add_argument("--version-partners", action="store_true",
                        help="each version tie cell needs a tie cell of the other value with an open output "
                             "in the row above or below, under the same Metal2 track (legalized layouts, "
                             "release 2.1 on)")
    parser.add_argument("--version-straps", action="store_true",
                        help="with --version-partners: each bit's net has a Metal2 strap over both output pins "
                             "and one Via1 on one of them (routed layouts)")
    args = parser.parse_args()

    chain_file = args.chains or os.path.join(os.path.dirname(os.path.abspath(args.def_file)), "scan_chains.txt")
    layout = base.read_def(args.def_file)
    sizes = base.read_lef_sizes(args.lef)
    settings = base.read_settings(args.config)
    failures = []
    check(layout, sizes, settings, args.core, not args.global_placement, chain_file, failures)
    if args.version_partners:
        if args.global_placement:
            failures.append("version tie partners are checked on a legalized layout only")
        else:
            check_version_partners(args.def_file, layout, sizes, args.lef, args.version_straps, failures)
    elif args.version_straps:
        failures.append("--version-straps needs --version-partners")

    for failure in failures:
        print("FAIL: " + failure)
    print("floorplan check: %s (%d failures)" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
