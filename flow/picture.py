# Layout picture from a stage's DEF and the kit's LEF views (klayout -zz)
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = lef.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.instance_property_name = "name"
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
view.add_missing_layers()

layout = view.cellview(0).layout()
top = view.cellview(0).cell


# Marked shapes go on a layer of their own, drawn solid over the layout.
def draw(region, layer_number, color):
    top.shapes(layout.layer(layer_number, 0, f"mark{layer_number}")).insert(region)
    properties = lay.LayerPropertiesNode()
    properties.source_layer = layer_number
    properties.source_datatype = 0
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


# Cells whose names start with the mark prefix, and the cells of the marks
# file, are grown so that they show at this scale. The nets of the marks file
# are drawn as their wire segments, grown less.
cells = db.Region()
nets = db.Region()
if mark:
    for instance in top.each_inst():
        if str(instance.property("name") or "").startswith(mark):
            cells.insert(instance.bbox())
with open(marks) as listed:
    for line in listed:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        box = db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        if kind == "cell":
            cells.insert(box)
        else:
            nets.insert(box.enlarged(int(3 / layout.dbu), int(3 / layout.dbu)))
if not nets.is_empty():
    draw(nets, 1001, 0xf0b000)
if not cells.is_empty():
    draw(cells.sized(int(8 / layout.dbu)), 1000, 0xd01010)
print(f"picture: {cells.count()} cells and {nets.count()} wire segments marked")

view.max_hier()
view.zoom_fit()
view.save_image_with_options(png, int(size), int(size), 0, 0, 0, db.DBox(), False)
