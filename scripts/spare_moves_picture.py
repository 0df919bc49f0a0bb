#!/usr/bin/env python3
"""Picture of one spare cluster with the base wires that the spare stage moved, drawn from the final DEFs."""

import argparse
import os
import sys
from collections import Counter

sys.dont_write_bytecode = True

import klayout.db as db  # noqa: E402
import klayout.lay as lay  # noqa: E402

from spare_def import LEFS  # noqa: E402
from spare_moves import (NEW_PREFIX, TECH_LEF, TIE_NET_PREFIX, Geometry, MovesError, changed_nets, overlaps,  # noqa: E402
                         read_cells, read_def, read_tech)

# layer, colour and legend text of each group, drawn in this order
GROUPS = (
    ("base", 0xc8c8c8, "base cells"),
    ("new", 0xd00000, "new cells"),
    ("old", 0x1f5fd0, "old wires"),
    ("moved", 0x10a040, "new wires"),
    ("tie", 0xe08000, "tie wires"),
)
MARGIN = 2000


def cluster_window(spare, cells, cluster):
    boxes = []
    for name, (master, location, orientation) in spare.components.items():
        if name.startswith(NEW_PREFIX) and name.rsplit("_", 1)[1] == cluster:
            width, height = cells[master]["size"]
            boxes.append((location[0], location[1], location[0] + width, location[1] + height))
    if not boxes:
        raise MovesError(f"no new cell of cluster {cluster}")
    return (min(box[0] for box in boxes) - MARGIN, min(box[1] for box in boxes) - MARGIN,
            max(box[2] for box in boxes) + MARGIN, max(box[3] for box in boxes) + MARGIN)


def busiest_cluster(spare, changed):
    """Cluster with most moved nets whose old shapes lie within 1 um of one of its new cells."""
    centres = {}
    for name, (master, location, orientation) in spare.components.items():
        if name.startswith(NEW_PREFIX):
            centres.setdefault(name.rsplit("_", 1)[1], []).append(location)
    counts = Counter()
    for net, (removed, added, layers) in changed.items():
        for cluster, points in centres.items():
            if any(abs(rect[0] - x) < 2000 and abs(rect[1] - y) < 2000 for _, rect, _ in removed for x, y in points):
                counts[cluster] += 1
    if not counts:
        raise MovesError("no moved net lies beside a cluster")
    return counts.most_common(1)[0][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", metavar="BASE.def")
    parser.add_argument("spare", metavar="SPARE.def")
    parser.add_argument("image", metavar="IMAGE.png")
    parser.add_argument("--cluster", help="cluster to draw, by default the one with most moved nets")
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--lef", action="append", help="cell LEF, in place of the kit's R, L and SL LEFs")
    options = parser.parse_args()

    base = read_def(options.base)
    spare = read_def(options.spare)
    widths, vias = read_tech(TECH_LEF, base.scale)
    new_masters = {master for name, (master, _, _) in spare.components.items() if name.startswith(NEW_PREFIX)}
    cells = read_cells(options.lef or LEFS, new_masters, base.scale)
    changed, tie_nets = changed_nets(base, spare, Geometry(widths, vias, base), Geometry(widths, vias, spare))
    cluster = options.cluster or busiest_cluster(spare, changed)
    window = cluster_window(spare, cells, cluster)

    # cells in the window
    inside = {name: entry for name, entry in spare.components.items()
              if entry[1] is not None and window[0] - 5000 < entry[1][0] < window[2] and window[1] - 1000 < entry[1][1] < window[3]}
    masters = {master for master, _, _ in inside.values()}
    sizes = read_cells(options.lef or LEFS, masters, base.scale)

    layout = db.Layout()
    layout.dbu = 1.0 / base.scale
    top = layout.create_cell(spare.name)
    layers = {group: layout.layer(index + 1, 0, group) for index, (group, _, _) in enumerate(GROUPS)}
    clip = db.Box(*window)

    def draw(group, rect):
        box = db.Box(*rect) & clip
        if not box.empty():
            top.shapes(layers[group]).insert(box)

    for name, (master, location, orientation) in inside.items():
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = sizes[master]["size"]
        outline = (location[0], location[1], location[0] + width, location[1] + height)
        if overlaps(outline, window):
            draw("new" if name.startswith(NEW_PREFIX) else "base", (outline[0] + 4, outline[1] + 4, outline[2] - 4, outline[3] - 4))

    geometry = Geometry(widths, vias, spare)
    shown = set()
    for net, (removed, added, _) in changed.items():
        for group, shapes in (("old", removed), ("moved", added)):
            for layer, rect, _ in shapes:
                if layer != "M1" and overlaps(rect, window):
                    draw(group, rect)
                    shown.add(net)
    for net in tie_nets:
        for item in spare.nets[net]:
            for layer, rect, _ in geometry.footprints(net, item):
                if overlaps(rect, window):
                    draw("tie", rect)

    # legend under the window
    step = (window[2] - window[0]) // len(GROUPS)
    swatch = (window[3] - window[1]) // 40
    for index, (group, _, text) in enumerate(GROUPS):
        x = window[0] + index * step
        y = window[1] - 2 * swatch
        top.shapes(layers[group]).insert(db.Box(x, y, x + swatch, y + swatch))
        top.shapes(layers[group]).insert(db.Text(text, db.Trans(x + 2 * swatch, y)))
    clip = db.Box(window[0], window[1] - 3 * swatch, window[2], window[3])

    # view
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.active_cellview_index = index
    cellview = view.cellview(index)
    cellview.layout().assign(layout)
    cellview.cell = cellview.layout().top_cell()
    for group, colour, _ in GROUPS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[group]).layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 1 if group in ("base", "new") else 2
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", f"{step * layout.dbu / 8:.3f}")
    view.set_config("text-lazy-rendering", "false")
    view.max_hier()
    box = clip.to_dtype(layout.dbu)
    view.zoom_box(box)
    height = max(200, int(options.width * box.height() / box.width()))
    os.makedirs(os.path.dirname(os.path.abspath(options.image)), exist_ok=True)
    view.save_image(options.image, options.width, height)
    print(f"{options.image}: cluster {cluster} of {spare.name}, {len(shown)} moved nets in view, "
          f"{box.width():.1f} x {box.height():.1f} um")
    for group, colour, text in GROUPS:
        print(f"  #{colour:06x} {text}")


if __name__ == "__main__":
    try:
        main()
    except MovesError as problem:
        print(f"error: {problem}", file=sys.stderr)
        sys.exit(1)
