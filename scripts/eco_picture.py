import sys

import klayout.db as db
import klayout.lay as lay

design, lef_list, image, prefix = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 1200
margin = 8.0

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [path for path in open(lef_list).read().split() if path]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.instance_property_name = "name"

view = lay.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
layout = view.active_cellview().layout()
top = layout.top_cell()

# outlines of the new cells on a layer of their own
marker = layout.layer(db.LayerInfo(1000, 0, "ECO"))
window = db.Box()
count = 0
for inst in top.each_inst():
    name = inst.property("name")
    if name is not None and str(name).startswith(prefix):
        top.shapes(marker).insert(inst.bbox())
        window += inst.bbox()
        count += 1
if not count:
    sys.exit(f"error: no instance of {design} starts with {prefix}")

# implant, label, cell and rail layers, hidden as in the whole picture
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if properties.source.split()[0].split(".")[0] in ("LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP", "M1", "V1", "M2", "OUTLINE", "V7", "M8", "V8", "M9") \
            or ".LABEL" in properties.source or ".OBS" in properties.source:
        hidden = properties.dup()
        hidden.visible = False
        view.set_layer_properties(layers, hidden)
    layers.next()
node = lay.LayerPropertiesNode()
node.source = "1000/0@1"
node.fill_color = 0xd00000
node.frame_color = 0xd00000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = window.to_dtype(layout.dbu).enlarged(margin, margin)
view.zoom_box(box)
height = max(200, int(width * box.height() / box.width()))
view.save_image(image, width, height)
print(f"{image}: {count} cells of {prefix}, {box.width():.1f} x {box.height():.1f} um, {width} x {height}")
