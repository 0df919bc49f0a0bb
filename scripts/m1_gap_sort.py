#!/usr/bin/env python3
"""Sorts the M1 gaps at short edges (S.2, S.4 and S.5) of a GDS by the cells that hold their two sides."""

import argparse
import collections
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import metal_rules  # noqa: E402

M1 = metal_rules.GAP_LAYERS["M1"]
SORTED = ("S.2", "S.4", "S.5")


def kind(cell_name):
    if "_ASAP7_" in cell_name:
        return "cell"
    if cell_name.startswith("VIA"):
        return "via"
    return "own"


# kinds of the shapes that an edge lies on, and the kit cell instances among them
def owners(layout, top, layers, edge):
    kinds, instances = set(), set()
    touched = db.Edges(edge)
    for layer in layers:
        shapes = top.begin_shapes_rec_touching(layer, edge.bbox().enlarged(1, 1))
        while not shapes.at_end():
            polygon = shapes.shape().polygon
            if polygon is not None and not touched.interacting(db.Region(polygon.transformed(shapes.trans()))).is_empty():
                name = shapes.cell().name
                kinds.add(kind(name))
                if kind(name) == "cell":
                    instances.add((name, str(shapes.trans())))
            shapes.next()
    return kinds, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", metavar="DESIGN.gds")
    parser.add_argument("top", help="the top cell")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    if not layout.has_cell(options.top):
        print(f"{options.gds} has no cell {options.top}")
        return 2
    top = layout.cell(options.top)
    layers = [index for index in (layout.find_layer(M1, metal_rules.DRAWN), layout.find_layer(M1, metal_rules.PIN))
              if index is not None]

    # the gaps as checks/metal_rules.py measures them
    region = metal_rules.metal(top, layout, M1)
    edges = region.edges()
    nm = lambda value: round(value / 1000 / layout.dbu)
    classes = {
        "narrow": edges.with_length(0, nm(24), False),
        "mid": edges.with_length(nm(24), nm(36) + 1, False),
        "tip": edges.with_length(0, nm(36) + 1, False),
        "long": edges.with_length(nm(36) + 1, None, False),
    }

    counts = collections.Counter()
    masters = collections.Counter()
    for rule, first, second, minimum in metal_rules.GAPS:
        if rule not in SORTED:
            continue
        if first == second:
            pairs = classes[first].space_check(nm(minimum), False, db.Metrics.Projection)
        else:
            pairs = classes[first].separation_check(classes[second], nm(minimum), False, db.Metrics.Projection)
        for pair in pairs.each():
            first_kinds, first_cells = owners(layout, top, layers, pair.first)
            second_kinds, second_cells = owners(layout, top, layers, pair.second)
            if "cell" not in first_kinds | second_kinds:
                counts[rule, "away from kit cells"] += 1
            elif first_cells & second_cells and first_kinds == second_kinds == {"cell"}:
                counts[rule, "inside one kit cell"] += 1
                masters.update({name for name, _ in first_cells & second_cells})
            elif "via" in first_kinds | second_kinds:
                counts[rule, "kit cell and via pad"] += 1
            else:
                counts[rule, "kit cell and other"] += 1

    print(f"{options.top}: M1 {', '.join(SORTED)} markers by the sides of the gap")
    for (rule, sides), count in sorted(counts.items()):
        print(f"  {rule} {sides}: {count}")
    print(f"  total: {sum(counts.values())}")
    print(f"  kit masters with gaps inside their own layout: {len(masters)}")
    for name, count in masters.most_common():
        print(f"    {name}: {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
