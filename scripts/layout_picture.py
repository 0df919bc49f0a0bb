import os
import sys

import klayout.db as db
import klayout.lay as lay

design, lef_list, image = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 900

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [path for path in open(lef_list).read().split() if path]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(design, options, True)
view.max_hier()

# implant, label, cell and rail layers
# The implants, the cell outlines, their M1 shapes and the M1 and M2 rails cover the whole
# core and hide the wires above, and the top's M8 and M9 meshes hide everything below.
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if properties.source.split()[0].split(".")[0] in ("LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP", "M1", "V1", "M2", "OUTLINE", "V7", "M8", "V8", "M9") \
            or ".LABEL" in properties.source or ".OBS" in properties.source:
        hidden = properties.dup()
        hidden.visible = False
        view.set_layer_properties(layers, hidden)
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(image, width, height)
print(f"{image}: {width} x {height}")
