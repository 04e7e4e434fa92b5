"""Renders a level's DEF to a PNG with KLayout (klayout -b -r, with -rd def, lefs, layers, out)."""

import pya

def_path = globals()["def"]
lef_paths = lefs.split(",")
image_path = out
layer_properties = layers
image_width = 2000

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
outline = view.active_cellview().cell.dbbox()
height = int(image_width * outline.height() / outline.width())
view.save_image_with_options(image_path, image_width, height, 0, 0, 0, outline, False)
print(f"wrote {image_path} ({image_width} x {height})")
