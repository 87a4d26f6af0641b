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

# Cells whose names start with the mark prefix are drawn as solid boxes,
# grown so that they show at this scale.
if mark:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marked = db.Region()
    count = 0
    for instance in top.each_inst():
        if str(instance.property("name") or "").startswith(mark):
            marked.insert(instance.bbox())
            count += 1
    top.shapes(layout.layer(1000, 0, "mark")).insert(marked.sized(int(8 / layout.dbu)))
    properties = lay.LayerPropertiesNode()
    properties.source_layer = 1000
    properties.source_datatype = 0
    properties.fill_color = 0xd01010
    properties.frame_color = 0xd01010
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    print(f"picture: {count} cells marked")

view.max_hier()
view.zoom_fit()
view.save_image_with_options(png, int(size), int(size), 0, 0, 0, db.DBox(), False)
