import json
import sys

import klayout.db as db
import klayout.lay as lay

design, lef_list, patch_file, image = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 900
margin = 4.0

patch = json.load(open(patch_file))
spares = [spare["instance"] for spare in patch["spares"]]
nets = list(patch["nets"]["rerouted"])
if not spares or not nets:
    sys.exit(f"error: {patch_file} names no spare or no rerouted net")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [path for path in open(lef_list).read().split() if path]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.instance_property_name = "name"
config.net_property_name = "net"

view = lay.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
layout = view.active_cellview().layout()
top = layout.top_cell()


# DEF escapes brackets in names, the patch does not
def plain(name):
    return str(name).replace("\\", "")


# outlines of the used spares
spare_layer = layout.layer(db.LayerInfo(1000, 0, "SPARE"))
window = db.Box()
found = set()
for inst in top.each_inst():
    name = inst.property("name")
    if name is not None and plain(name) in spares:
        top.shapes(spare_layer).insert(inst.bbox())
        window += inst.bbox()
        found.add(plain(name))
missing = [name for name in spares if name not in found]
if missing:
    sys.exit(f"error: spare {' '.join(missing)} not in {design}")

# wires of the rerouted nets
wire_layer = layout.layer(db.LayerInfo(1001, 0, "REROUTED"))
wires = {}
shapes = {net: 0 for net in nets}
# pin and label shapes carry the net name too, but are no wire
for index in layout.layer_indexes():
    if index in (spare_layer, wire_layer) or "." in layout.get_info(index).name:
        continue
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net is not None and plain(net) in shapes:
            top.shapes(wire_layer).insert(shape)
            wires.setdefault(index, db.Region()).insert(shape.polygon)
            window += shape.bbox()
            shapes[plain(net)] += 1
bare = [net for net, count in shapes.items() if not count]
if bare:
    known = set()
    with open(design) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        for line in handle:
            if line.startswith("END NETS"):
                break
            if line.lstrip().startswith("- "):
                known.add(plain(line.split()[1]))
    absent = [net for net in bare if net not in known]
    if absent:
        sys.exit(f"error: net {' '.join(absent)} not in {design}")
    sys.exit(f"error: net {' '.join(bare)} has no wire in {design}")

# vias of the rerouted nets
# The reader puts no net name on vias, so a via is taken when its centre
# lies on a marked wire of one of its own metal layers. A via of another
# net there would be a short.
vias = 0
search = window.enlarged(1000, 1000)
for inst in top.each_inst():
    if not inst.cell.name.upper().startswith("VIA") or not search.contains(inst.trans.disp.to_p()):
        continue
    centre = db.Region(db.Box(inst.trans.disp.to_p(), inst.trans.disp.to_p()).enlarged(1, 1))
    if any(not wires[index].interacting(centre).is_empty() for index in layout.layer_indexes()
           if index in wires and not inst.cell.shapes(index).is_empty()):
        for index in layout.layer_indexes():
            for shape in inst.cell.shapes(index).each():
                top.shapes(wire_layer).insert(shape.polygon.transformed(inst.trans))
        vias += 1

# implant, label, region and rail layers hidden, the rest faded
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    source = properties.source.split()[0].split(".")[0]
    changed = properties.dup()
    if source in ("LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP", "OUTLINE", "REGIONS", "V7", "M8", "V8", "M9") \
            or ".LABEL" in properties.source:
        changed.visible = False
    else:
        faded = 0
        for shift in (0, 8, 16):
            channel = (properties.fill_color >> shift) & 0xff
            faded |= (channel + (255 - channel) * 3 // 4) << shift
        changed.fill_color = faded
        changed.frame_color = faded
    view.set_layer_properties(layers, changed)
    layers.next()
for source, colour, pattern, line in (("1001/0@1", 0x1f5fd0, 0, 2), ("1000/0@1", 0xd00000, 1, 3)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)

# A tall, narrow window is widened to half its height, so that the picture
# stays readable at the given width.
box = window.to_dtype(layout.dbu).enlarged(margin, margin)
if box.width() < box.height() / 2:
    box = box.enlarged((box.height() / 2 - box.width()) / 2, 0)
box &= top.dbbox()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(box)
height = max(200, int(width * box.height() / box.width()))
view.save_image(image, width, height)
print(f"{image}: {len(found)} spares, {len(nets)} nets, {sum(shapes.values())} wire shapes and {vias} vias marked, "
      f"{box.width():.1f} x {box.height():.1f} um")
