# ---------------------------------------------------------------------------
# gds_finish.py : seal ring and density fill of the die GDS
# ---------------------------------------------------------------------------
# Run in KLayout: klayout -b -r flow/gds_finish.py -rd in_gds=MERGED.gds
#   -rd seal_gds=SEALRING.gds -rd out_gds=FINAL.gds
#   [-rd base_gds=BASE.gds -rd refill="Metal2 Metal3"] [-rd close_bars="Metal4"]

import time

import klayout.db as db

# ===========================================================================
# Layers and fill patterns
# ===========================================================================
# GDS layer and datatype of drawing, filler and no-fill shapes
ACTIV, GATPOLY, TRANS = (1, 0), (5, 0), (26, 0)
EDGE_SEAL = (39, 0)
NO_METAL_FILL = (160, 0)
FILLER = 22
NO_FILL = 23

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}

# Fill shapes and pitches in um (width, height, step across, step up),
# within the kit's filler rules: Activ 3.4 um squares 1.6 um apart, metal
# bars of 5 x 2 um along each layer's routing direction 1.2 um apart, then
# 1.2 um squares in what the bars leave, and top metal 10 um squares 3 um
# apart. Metal1 bars take one row each, between the supply rails. Via pads
# break up Metal2 most, so its bars stand 0.6 um apart, or it stays under
# its least global density (M2.j).
ACTIV_FILL = (3.4, 3.4, 5.0, 5.0)
GATPOLY_OVER_ACTIV = 0.2
METAL_FILL = {"Metal1": (5.0, 2.0, 6.2, 3.78), "Metal2": (2.0, 5.0, 2.6, 5.6),
              "Metal3": (5.0, 2.0, 6.2, 3.2), "Metal4": (2.0, 5.0, 3.2, 6.2),
              "Metal5": (5.0, 2.0, 6.2, 3.2)}
SMALL_METAL_FILL = (1.2, 1.2, 1.8, 1.8)
CLOSE_BAR_SPACE = 0.6
TOP_METAL_FILL = (10.0, 10.0, 13.0, 13.0)
ROW_UM = 3.78
RAIL_CLEARANCE_UM = 0.89

# Clearances in um from the kit's rules (AFil.c, AFil.d, AFil.e, GFil.f,
# MFil.c, MxFil.d, TM1Fil.c, TMxFil.d), each rounded up a little
ACTIV_TO_CELL = 2.0
GATPOLY_TO_TRANS = 1.2
METAL_SPACE = 0.5
METAL_TO_TRANS = 1.0
TOP_METAL_SPACE = 3.0
TOP_METAL_TO_TRANS = 4.9

TILE_UM = 300.0
SEAL_MARGIN_UM = 5.0


def um(value):
    return int(round(value / layout.dbu))


# ===========================================================================
# Layout and seal ring
# ===========================================================================
started = time.time()
layout = db.Layout()
layout.read(in_gds)  # noqa: F821 (given by -rd)
top = layout.top_cell()

# Seal ring and fill are drawn in a holder cell and end as plain shapes of
# the design's top cell, so that the GDS holds no cell that the database
# lacks.
holder = layout.create_cell("gds_finish_holder")
seal_layout = db.Layout()
seal_layout.read(seal_gds)  # noqa: F821
holder.copy_tree(seal_layout.top_cell())


def layer(pair, datatype=None):
    number, kind = pair if datatype is None else (pair, datatype)
    return layout.layer(number, kind)


def shapes(pair, box, skip=()):
    """Merged shapes of a layer inside a box, through all levels of the top
    but the cells in skip."""
    iterator = db.RecursiveShapeIterator(layout, top, layer(pair), box)
    if skip:
        iterator.unselect_cells(list(skip))
    region = db.Region(iterator)
    region.merge()
    return region


# Inside of the seal ring, the area that fill may use
seal = db.Region(holder.begin_shapes_rec(layer(EDGE_SEAL)))
seal.merge()
inside = db.Region()
for polygon in seal.each():
    for hole in range(polygon.holes()):
        inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
inside.merge()
inside.size(-um(SEAL_MARGIN_UM))
if inside.is_empty():
    raise SystemExit("gds_finish: no inside of the seal ring found")

# Instance outlines: every cell keeps Activ fill out. SRAMs keep fill off
# Metal1 to Metal4, which they use inside, and the pad ring (pads, pad
# fillers, corners and bond pads) keeps all metal fill out.
outlines = db.Region()
srams = db.Region()
pad_ring = db.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    box = instance.bbox()
    if name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        outlines.insert(box)
        pad_ring.insert(box)
    elif name.startswith("RM_IHPSG13"):
        outlines.insert(box)
        srams.insert(box)
    elif name.startswith("sg13g2_"):
        outlines.insert(box)
activ_keep_out = outlines.merged().size(um(ACTIV_TO_CELL))
metal_keep_out = pad_ring.merged().size(um(METAL_SPACE))
sram_keep_out = srams.merged().size(um(METAL_SPACE))
top_metal_keep_out = pad_ring.merged().size(um(TOP_METAL_SPACE))

# Metal inside blocks is left to their outlines.
block_cells = {instance.cell_index for instance in top.each_inst()
               if layout.cell(instance.cell_index).name.startswith(
                   ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad", "RM_IHPSG13"))}


def fill_cell(name, number, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layer(number, FILLER)).insert(db.Box(0, 0, um(width), um(height)))
    return cell


def fill(region, cell, pattern, origin, margin):
    """Fills a region on a grid from origin; returns what is left of it
    once a margin around each fill shape is taken off."""
    width, height, step_x, step_y = pattern
    remaining = db.Region()
    if not region.is_empty():
        holder.fill_region(region, cell.cell_index(), db.Box(0, 0, um(width), um(height)),
                        db.Vector(um(step_x), 0), db.Vector(0, um(step_y)), origin,
                        remaining, db.Vector(um(margin), um(margin)))
    return remaining


# ===========================================================================
# Fill in tiles
# ===========================================================================
# Rows start where the first standard cell's outline says, so that Metal1
# bars fall between the rails.
row_origin = 0
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("sg13g2_fill_"):
        outline = cell.bbox_per_layer(layout.layer(189, 4)).transformed(instance.cplx_trans)
        row_origin = outline.bottom % um(ROW_UM)
        break
metal1_origin = db.Point(0, row_origin + um(RAIL_CLEARANCE_UM))

activ_cell = fill_cell("FILL_ACTIV", ACTIV[0], *ACTIV_FILL[:2])

# Each Activ square carries a GatPoly square 0.2 um larger on every side
# (GFil.j asks 0.18), 1.2 um from the next (GFil.c asks 0.8). The cells alone
# gave 11.55% of GatPoly on the die at the frozen outline, under the 15% of
# GFil.g.
activ_cell.shapes(layer(GATPOLY[0], FILLER)).insert(
    db.Box(-um(GATPOLY_OVER_ACTIV), -um(GATPOLY_OVER_ACTIV),
           um(ACTIV_FILL[0] + GATPOLY_OVER_ACTIV), um(ACTIV_FILL[1] + GATPOLY_OVER_ACTIV)))
# Layers named in close_bars take their bars 0.6 um apart, as Metal2 does,
# where wires leave too little room for the wider pitch to reach a layer's
# least local density (MxFil.h).
for name in globals().get('close_bars', '').split():
    if name not in METALS:
        raise SystemExit("gds_finish: close_bars names %s, not a routing metal" % name)
    width, height = METAL_FILL[name][:2]
    METAL_FILL[name] = (width, height, width + CLOSE_BAR_SPACE, height + CLOSE_BAR_SPACE)
    print("gds_finish: %s fill bars %.1f um apart" % (name, CLOSE_BAR_SPACE))

metal_cells = {name: fill_cell("FILL_" + name.upper(), number, *METAL_FILL[name][:2])
               for name, number in METALS.items()}
small_cells = {name: fill_cell("FILL_" + name.upper() + "_SMALL", number, *SMALL_METAL_FILL[:2])
               for name, number in METALS.items()}
top_metal_cells = {name: fill_cell("FILL_" + name.upper(), number, *TOP_METAL_FILL[:2])
                   for name, number in TOP_METALS.items()}

# A metal-only revision draws fill again on the layers that it changes and
# takes the fill of every other layer from the base GDS, whose cells stand
# where the revision's do.
base_path = globals().get('base_gds')
refill_layers = None
if base_path:
    refill_layers = set(globals().get('refill', '').split()) & (set(METALS) | set(TOP_METALS))
    print("gds_finish: fill drawn again on %s, taken from %s elsewhere"
          % (" ".join(sorted(refill_layers)) or "no layer", base_path))


def drawn(name):
    return refill_layers is None or name in refill_layers


# Devices and no-fill marks are few, so they are collected once.
die = top.bbox()
trans = shapes(TRANS, die)
no_fill = {number: shapes((number, NO_FILL), die)
           for number in [ACTIV[0], GATPOLY[0]] + list(METALS.values()) + list(TOP_METALS.values())}
no_metal_fill = shapes(NO_METAL_FILL, die)
activ_keep_out += trans.sized(um(GATPOLY_TO_TRANS + GATPOLY_OVER_ACTIV)) + no_fill[ACTIV[0]] + no_fill[GATPOLY[0]]
metal_keep_out += trans.sized(um(METAL_TO_TRANS)) + no_metal_fill
top_metal_keep_out += trans.sized(um(TOP_METAL_TO_TRANS))

# Tiles are filled a little inside their edges, so that the shapes of two
# tiles keep their space.
origin = db.Point(0, 0)
tile_size = um(TILE_UM)
for x in range(die.left, die.right, tile_size):
    for y in range(die.bottom, die.top, tile_size):
        tile = db.Box(x, y, min(x + tile_size, die.right), min(y + tile_size, die.top))
        reach = tile.enlarged(um(10), um(10))
        free = inside & db.Region(tile.enlarged(-um(METAL_SPACE), -um(METAL_SPACE)))
        if free.is_empty():
            continue

        # Activ only outside every cell, clear of wells and devices
        if refill_layers is None:
            fill(free - activ_keep_out, activ_cell, ACTIV_FILL, origin, 0)

        # Metal1 to Metal5 clear of wires, cell metal, SRAMs and pads, in bars
        # and then in squares
        for name, number in METALS.items():
            if not drawn(name):
                continue
            keep_out = (metal_keep_out + no_fill[number]) & db.Region(reach)
            if name != "Metal5":
                keep_out += sram_keep_out & db.Region(reach)
            keep_out += shapes((number, 0), reach, block_cells).size(um(METAL_SPACE))
            start = metal1_origin if name == "Metal1" else origin
            left = fill(free - keep_out, metal_cells[name], METAL_FILL[name], start, METAL_SPACE)
            fill(left, small_cells[name], SMALL_METAL_FILL, origin, 0)

        # Top metals clear of the grid and the pad ring
        for name, number in TOP_METALS.items():
            if not drawn(name):
                continue
            keep_out = (top_metal_keep_out + no_fill[number]) & db.Region(reach)
            keep_out += shapes((number, 0), reach).size(um(TOP_METAL_SPACE))
            fill(free - keep_out, top_metal_cells[name], TOP_METAL_FILL, origin, 0)

# ===========================================================================
# Shapes into the top cell
# ===========================================================================
fill_cells = [cell.cell_index() for cell in [activ_cell] + list(metal_cells.values())
              + list(small_cells.values()) + list(top_metal_cells.values())]
holder.flatten(True)
top.copy_shapes(holder)
layout.delete_cell(holder.cell_index())
for index in fill_cells:
    if layout.is_valid_cell_index(index):
        layout.delete_cell(index)

# Fill of the layers that the revision leaves, as the base GDS has it
if base_path:
    base = db.Layout()
    base.read(base_path)
    if abs(base.dbu - layout.dbu) > 1e-12:
        raise SystemExit("gds_finish: the base GDS has another database unit")
    base_top = base.top_cell()
    kept = [ACTIV[0], GATPOLY[0]] + [n for name, n in list(METALS.items()) + list(TOP_METALS.items())
                                     if not drawn(name)]
    copied = 0
    for number in kept:
        source = base.find_layer(number, FILLER)
        if source is None:
            continue
        target = top.shapes(layer(number, FILLER))
        for shape in base_top.shapes(source).each():
            if shape.is_box():
                target.insert(shape.box)
            else:
                target.insert(shape.polygon)
            copied += 1
    if not copied:
        raise SystemExit("gds_finish: no fill found in the base GDS")
    print("gds_finish: %d fill shapes taken from the base GDS" % copied)

layout.write(out_gds)  # noqa: F821
print("gds_finish: %s written in %.0f s" % (out_gds, time.time() - started))  # noqa: F821
