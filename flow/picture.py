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
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.save_image_with_options(png, int(size), int(size), 0, 0, 0, db.DBox(), False)
