# TopMetal2 wide-line spacing (the kit's recommended rule TM2.bR) in a GDS
# usage: $PYTHON_EXE scripts/check_topmetal2.py GDS [TOPCELL]
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
SHOWN = 20


def verdict(text, code):
    print(f"topmetal2: {text}")
    sys.exit(code)


if len(sys.argv) < 2:
    verdict("FAIL (usage: check_topmetal2.py GDS [TOPCELL])", 2)
path = sys.argv[1]

# Only TopMetal2 and the inductor marker are read, since the filled GDS is large.
options = db.LoadLayoutOptions()
options.layer_map = db.LayerMap()
for index, (number, datatype) in enumerate((TOPMETAL2, INDUCTOR)):
    options.layer_map.map(db.LayerInfo(number, datatype), index)
options.create_other_layers = False
layout = db.Layout()
try:
    layout.read(path, options)
except RuntimeError as error:
    verdict(f"FAIL (cannot read {path}: {error})", 1)
if len(sys.argv) > 2:
    top = layout.cell(sys.argv[2])
    if top is None:
        verdict(f"FAIL (no cell {sys.argv[2]} in {path})", 1)
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        verdict(f"FAIL ({len(tops)} top cells in {path}, name one)", 1)
    top = tops[0]

layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    verdict(f"FAIL (no TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]} in {path})", 1)
dbu = layout.dbu


def units(um):
    return int(round(um / dbu))


metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
inductor_layer = layout.find_layer(*INDUCTOR)
if inductor_layer is not None:
    metal -= db.Region(top.begin_shapes_rec(inductor_layer))
if metal.is_empty():
    verdict(f"FAIL (TopMetal2 is empty in {top.name})", 1)

# The parts of a line wider than 5 um survive shrinking by half that and
# growing back. A line exactly 5 um wide vanishes, as the rule intends.
half = units(WIDE_UM / 2)
wide = metal.sized(-half).sized(half) & metal

# Facing edges of the wide parts and any other TopMetal2 closer than 5 um,
# with a projected run of more than 50 um.
pairs = metal.separation_check(
    wide, units(SPACE_UM), False, db.Metrics.Projection, None, units(RUN_UM) + 1, None)

print(f"{path} ({top.name}): {metal.count()} TopMetal2 polygons, "
      f"{wide.count()} parts wider than {WIDE_UM} um, {wide.area() * dbu * dbu / 1e6:.3f} mm2 of them")
print(f"rule: {SPACE_UM} um between TopMetal2 lines where one is wider than {WIDE_UM} um "
      f"and they run side by side for more than {RUN_UM} um")

violations = sorted(pairs.each(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom))
for pair in violations[:SHOWN]:
    box = pair.bbox()
    print(f"  violation: {pair.distance() * dbu:.3f} um apart over {max(box.width(), box.height()) * dbu:.1f} um "
          f"at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
if len(violations) > SHOWN:
    print(f"  and {len(violations) - SHOWN} more")

if violations:
    verdict(f"FAIL ({len(violations)} TM2.bR violations in {top.name})", 1)
verdict(f"PASS (no TM2.bR violation in {top.name})", 0)
