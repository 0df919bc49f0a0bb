import sys

import klayout.db as db
import klayout.lay as lay

design, lef_list, report, image = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 1200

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

# changes of the report: resized cells by name, taken-out cells by their old box
resized = set()
removed = []
for line in open(report):
    words = line.split()
    if words and words[0] == "resized" and len(words) == 4:
        resized.add(words[1])
    elif words and words[0] == "removed":
        if len(words) != 6:
            sys.exit(f"error: {report}: unread line: {line.strip()}")
        removed.append(db.DBox(*[float(value) for value in words[2:6]]))
if not resized and not removed:
    sys.exit(f"error: {report} names no changed cell")

resized_layer = layout.layer(db.LayerInfo(1000, 0, "RESIZED"))
removed_layer = layout.layer(db.LayerInfo(1001, 0, "REMOVED"))
found = 0
for inst in top.each_inst():
    name = inst.property("name")
    if name is not None and str(name) in resized:
        top.shapes(resized_layer).insert(inst.bbox())
        found += 1
if found != len(resized):
    sys.exit(f"error: {design} holds {found} of the {len(resized)} resized cells of {report}")
for box in removed:
    top.shapes(removed_layer).insert(box.to_itype(layout.dbu))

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
for source, color in (("1000/0@1", 0xd00000), ("1001/0@1", 0x0050d0)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = top.dbbox()
view.zoom_box(box)
height = max(200, int(width * box.height() / box.width()))
view.save_image(image, width, height)
print(f"{image}: {found} resized cells in red, {len(removed)} taken out in blue, {width} x {height}")
