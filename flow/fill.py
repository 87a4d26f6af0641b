# Activ, GatPoly and Metal2 to Metal4 fill, in the top cell, inside the seal ring
# (klayout -zz -r flow/fill.py -rd input=... -rd output=...)
#
# The kit's Activ and GatPoly fill takes the flattened layout and runs for
# most of an hour at this die size, and its metal fill leaves the routed
# core centre under 25% on Metal2 to Metal4. Here the front-end fill is a
# grid of tiles on the free area and the metal fill tops each 100 um tile up,
# which takes two minutes.
import sys
import time

import klayout.db as db

EDGE_SEAL = (39, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
NO_METAL_FILL = (160, 0)
METALS = {2: 10, 3: 30, 4: 50}

# Activ and GatPoly share one tile, a square of Activ below two bars of
# GatPoly, 1.1 um apart (AFil.b, GFil.a to GFil.e). Metal fill keeps 0.42 um
# from metal and is cut into squares under 5 um (MFil.a1, MFil.a2, MFil.c).
FEOL_KEEP_OUT = 1.5
FEOL_PITCH = (5.0, 9.2)
ACTIV_BOX = (0.0, 0.0, 3.4, 3.4)
POLY_BOXES = [(0.0, 4.5, 4.1, 5.9), (0.0, 6.7, 4.1, 8.1)]
POLY_PITCH = (5.0, 2.2)
METAL_KEEP_OUT = 0.42
METAL_MIN_WIDTH = 1.0
METAL_SQUARE = 4.5
METAL_CUT = 0.5
METAL_TILE = 100.0
METAL_TARGET = 0.32
SEAL_KEEP_OUT = 5.0

started = time.time()
layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def log(text):
    print(f"fill: {text} ({time.time() - started:.0f} s)")
    sys.stdout.flush()


seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    raise SystemExit("fill: no seal ring in the layout")

# Placed cells and the seal ring's own shapes are kept out. Bond pads hold
# no device layer, so the front-end fill runs under them. Standard cells
# carry no metal above Metal1, so only pads and macros block the metal fill,
# and their metal counts towards the density all the same.
outlines = db.Region()
blocks = db.Region()
ring = db.Region()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    name = cell.name
    if name.startswith("VIA") or name.endswith("FILL_CELL"):
        continue
    # The ring's boundary layer covers the whole die, so only its framed
    # layers count.
    if name == "sealring":
        for index in layout.layer_indexes():
            shapes = db.Region(cell.begin_shapes_rec(index))
            shapes.merge()
            if not shapes.holes().is_empty():
                ring.insert(shapes.transformed(instance.cplx_trans))
        continue
    if name != "bondpad_70x70":
        outlines.insert(instance.bbox())
    if not name.startswith("sg13g2_") or name.startswith("sg13g2_IOPad") \
            or name.startswith("sg13g2_Filler") or name == "sg13g2_Corner":
        blocks.insert(instance.bbox())
outlines.merge()
blocks.merge()
ring.merge()
area = inside - ring.sized(um(SEAL_KEEP_OUT))
log(f"{outlines.count()} outlines, {blocks.count()} blocks")


def box(corners):
    left, bottom, right, top_edge = corners
    return db.Box(um(left), um(bottom), um(right), um(top_edge))


def count_tiles(cell):
    return sum(instance.cell_inst.size() for instance in top.each_inst()
               if instance.cell_index == cell.cell_index())


# Activ and GatPoly tiles, then GatPoly bars alone in what is left
feol = area - outlines.sized(um(FEOL_KEEP_OUT), 2)
feol.merge()
pair = layout.create_cell("feol_fill_tile")
pair.shapes(layout.layer(*ACTIV_FILL)).insert(box(ACTIV_BOX))
for corners in POLY_BOXES:
    pair.shapes(layout.layer(*GATPOLY_FILL)).insert(box(corners))
rest = db.Region()
top.fill_region(feol, pair.cell_index(), box((0, 0) + FEOL_PITCH), db.Point(0, 0), rest,
                db.Vector(um(1.1), um(1.1)), None, db.Box())

bar = layout.create_cell("gatpoly_fill_tile")
bar.shapes(layout.layer(*GATPOLY_FILL)).insert(box(POLY_BOXES[0]).moved(0, -um(POLY_BOXES[0][1])))
top.fill_region(rest, bar.cell_index(), box((0, 0) + POLY_PITCH), db.Point(0, 0))
log(f"activ and gatpoly: {count_tiles(pair)} tiles, gatpoly alone: {count_tiles(bar)} bars")

# Metal2 to Metal4 on the free area itself, cut into squares, with every
# part narrower than the minimum width removed. Each 100 um tile is filled
# only up to its target, so that the global density stays under 60%.
grid = db.Region()
die = top.bbox()
step = um(METAL_SQUARE + METAL_CUT)
for x in range(die.left, die.right, step):
    for y in range(die.bottom, die.top, step):
        grid.insert(db.Box(x, y, x + um(METAL_SQUARE), y + um(METAL_SQUARE)))
tiles = db.Region()
tile = um(METAL_TILE)
for x in range(die.left, die.right, tile):
    for y in range(die.bottom, die.top, tile):
        tiles.insert(db.Box(x, y, x + tile, y + tile))
half = um(METAL_MIN_WIDTH / 2)


def tile_of(polygon):
    centre = polygon.bbox().center()
    return ((centre.x - die.left) // tile, (centre.y - die.bottom) // tile)


for number, gds_layer in METALS.items():
    metal = db.Region()
    for datatype in (0, 2, 22, 23):
        shapes = top.begin_shapes_rec(layout.layer(gds_layer, datatype))
        metal.insert(shapes)
    metal.insert(db.Region(top.begin_shapes_rec(layout.layer(*NO_METAL_FILL))))
    metal.merge()

    present = {}
    for polygon in (metal & tiles).each():
        key = tile_of(polygon)
        present[key] = present.get(key, 0) + polygon.area()

    free = area - blocks.sized(um(METAL_KEEP_OUT), 2) - metal.sized(um(METAL_KEEP_OUT), 2)
    free = free.sized(-half, 2).sized(half, 2) & grid
    free = free.sized(-half, 2).sized(half, 2)
    free.merge()

    # Pieces that meet at a corner or leave a narrow neck are dropped whole.
    faults = free.width_check(um(METAL_MIN_WIDTH)).edges() + free.space_check(um(METAL_KEEP_OUT)).edges()
    free = free.not_interacting(faults)

    needed = {}
    chosen = db.Region()
    for polygon in free.each():
        key = tile_of(polygon)
        if key not in needed:
            needed[key] = METAL_TARGET * tile * tile - present.get(key, 0)
        if needed[key] > 0:
            chosen.insert(polygon)
            needed[key] -= polygon.area()
    top.shapes(layout.layer(gds_layer, 22)).insert(chosen)
    log(f"metal{number}: {chosen.count()} shapes, {chosen.area() * dbu * dbu:.0f} um2")

layout.write(output)
log(f"written {output}")
