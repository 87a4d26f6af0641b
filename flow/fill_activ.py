# Activ fill in tiles on the free area inside the seal ring, in the top cell
# (klayout -zz -r flow/fill_activ.py -rd input=... -rd output=...)
#
# The kit's Activ and GatPoly fill takes the flattened layout and runs for
# most of an hour at this die size. Here the keep-out is the outline of every
# placed cell, grown by the largest Activ fill spacing, so the free area is a
# union of boxes and the fill takes about a minute.
import klayout.db as db

ACTIV_FILL = (1, 22)
EDGE_SEAL = (39, 0)
TILE = 3.4
PITCH = 5.0
KEEP_OUT = 1.5

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    raise SystemExit("activ fill: no seal ring in the layout")

outlines = db.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("VIA") or name.endswith("FILL_CELL") or name == "sealring":
        continue
    outlines.insert(instance.bbox())
outlines.merge()

# The seal ring's chamfered corners carry Activ inside its edge.
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name == "sealring":
        ring_activ = db.Region(cell.begin_shapes_rec(layout.layer(1, 0)))
        outlines.insert(ring_activ.transformed(instance.cplx_trans))
outlines.merge()

# Wires are not Activ, but fill is kept off the I/O and macro outlines and
# off every standard cell, whose own Activ and wells set their spacing.
free = inside - outlines.sized(int(KEEP_OUT / dbu))
free.merge()

fill_cell = layout.create_cell("activ_fill_tile")
tile = db.Box(0, 0, int(TILE / dbu), int(TILE / dbu))
fill_cell.shapes(layout.layer(*ACTIV_FILL)).insert(tile)

step = int(PITCH / dbu)
top.fill_region(free, fill_cell.cell_index(), db.Box(0, 0, step, step), db.Point(0, 0))

count = sum(1 for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index())
layout.write(output)
print(f"activ fill: {count} tiles of {TILE} um at {PITCH} um in {output}")
