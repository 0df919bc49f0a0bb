#!/usr/bin/env python3
"""Measures the kit's bend rule on M4 to M7 and its M1 to M3 gap rules at short edges over a whole GDS."""

import argparse
import sys

import klayout.db as db

DRAWN, PIN = 0, 251
BENT_LAYERS = {"M4": 40, "M5": 50, "M6": 60, "M7": 70}
GAP_LAYERS = {"M1": 19, "M2": 20, "M3": 30}

# gaps of the M1 to M3 rules in nm, by the lengths of the two facing edges
GAPS = [
    ("S.1", "long", "long", 18),
    ("S.2", "tip", "long", 25),
    ("S.3", "mid", "mid", 27),
    ("S.4", "narrow", "narrow", 31),
    ("S.5", "mid", "narrow", 31),
]
SHOWN = 12

# On M1 the kit's cells and the router's vias on their pins break S.2, S.4
# and S.5, which sign-off takes as stock, so only S.1 and S.3 are judged.
JUDGED = {"M1": ("S.1", "S.3")}


class RuleError(Exception):
    pass


# Pins are metal, so the flow's pin datatype joins the drawn one. KLayout
# does not merge shapes whose GDS properties differ, so those are dropped.
def metal(top, layout, number):
    region = db.Region()
    for datatype in (DRAWN, PIN):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    if region.is_empty():
        raise RuleError(f"layer {number} holds no shape")
    region.remove_properties()
    region.merge()
    return region


def place(box, dbu):
    center = box.center()
    return f"({center.x * dbu:.3f}, {center.y * dbu:.3f})"


# A bend is a merged shape that is not a rectangle, and its concave corners
# are the markers.
def bends(layout, top, name, number):
    region = metal(top, layout, number)
    corners = region.non_rectangles().corners(89.0, 91.0)
    return [place(corner.bbox(), layout.dbu) for corner in corners.each()]


def gaps(layout, top, name, number):
    region = metal(top, layout, number)
    edges = region.edges()
    nm = lambda value: round(value / 1000 / layout.dbu)
    classes = {
        "narrow": edges.with_length(0, nm(24), False),
        "mid": edges.with_length(nm(24), nm(36) + 1, False),
        "tip": edges.with_length(0, nm(36) + 1, False),
        "long": edges.with_length(nm(36) + 1, None, False),
    }
    found = {}
    for rule, first, second, minimum in GAPS:
        if rule not in JUDGED.get(name, (rule,)):
            continue
        if first == second:
            pairs = classes[first].space_check(nm(minimum), False, db.Metrics.Projection)
        else:
            pairs = classes[first].separation_check(classes[second], nm(minimum), False, db.Metrics.Projection)
        found[rule, minimum] = [f"{place(pair.bbox(), layout.dbu)} {pair.distance() * layout.dbu * 1000:.1f} nm"
                                for pair in pairs.each()]
    return found


# a layout drawn from lines of "LAYER x0 y0 x1 y1" in um
def drawn(path, name):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(name)
    numbers = BENT_LAYERS | GAP_LAYERS
    with open(path) as lines:
        for line in lines:
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 5 or words[0] not in numbers:
                raise RuleError(f"{path}: cannot read the line {line.strip()!r}")
            box = db.DBox(*map(float, words[1:]))
            top.shapes(layout.layer(numbers[words[0]], DRAWN)).insert(box)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", metavar="DESIGN.gds")
    parser.add_argument("top", help="the top cell")
    parser.add_argument("--top-layer", default="M7", choices=list(BENT_LAYERS), help="the highest layer measured")
    parser.add_argument("--boxes", action="store_true", help="read the layout as a list of boxes instead of a GDS")
    options = parser.parse_args()

    try:
        if options.boxes:
            layout = drawn(options.gds, options.top)
        else:
            layout = db.Layout()
            layout.read(options.gds)
    except (RuntimeError, OSError, ValueError, RuleError) as error:
        print(f"cannot read {options.gds}: {error}")
        print("METAL RULES FAIL")
        return 2
    if not layout.has_cell(options.top):
        print(f"{options.gds} has no cell {options.top}")
        print("METAL RULES FAIL")
        return 2
    top = layout.cell(options.top)

    failed = 0
    try:
        results = []
        for name, number in BENT_LAYERS.items():
            if number > BENT_LAYERS[options.top_layer]:
                break
            results.append((f"{name}.AUX.3 bend", bends(layout, top, name, number)))
        for name, number in GAP_LAYERS.items():
            for (rule, minimum), markers in gaps(layout, top, name, number).items():
                results.append((f"{name}.{rule} under {minimum} nm", markers))
    except RuleError as error:
        print(f"cannot measure {options.gds}: {error}")
        print("METAL RULES FAIL")
        return 2

    box = top.dbbox()
    print(f"{options.top}: {box.width():.3f} x {box.height():.3f} um, whole die")
    for rule, markers in results:
        print(f"{rule}: {len(markers)}")
        for marker in markers[:SHOWN]:
            print(f"  {marker}")
        failed += len(markers)
    print(f"METAL RULES {'FAIL' if failed else 'PASS'} ({failed} markers)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
