# Stream out: DEF with the kit's LEF and layer map, cell layouts merged in
# (klayout -zz -r flow/gds.py -rd def_file=... -rd output=... -rd lefs=... -rd gds_files=...)
import sys

import klayout.db as db

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The DEF gives each cell an abstract. Their contents come from the kit's
# layouts, so every cell but the top and the vias is cleared first.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(top)

masters = set(final.cell(index).name for index in final_top.each_child_cell())
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name in masters]
orphans = [cell.name for cell in final.top_cells() if cell.name != top.name]
if empty or orphans:
    sys.stderr.write(f"stream: empty cells {empty[:10]}, orphan cells {orphans[:10]}\n")
    sys.exit(1)

final.write(output)
sys.stdout.write(f"stream: {output}, top cell {top.name}, {final.cells()} cells\n")
