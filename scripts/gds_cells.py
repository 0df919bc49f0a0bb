#!/usr/bin/env python3
"""Checks each cell of a GDS against the kit's cell of its name, and every other cell for content held more than once."""

import argparse
import math
import sys
from collections import Counter

import klayout.db as db


class CellError(Exception):
    pass


# KLayout refuses a GDS that holds two structures of one name, so such a
# file fails here.
def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CellError(f"cannot read {path}: {error}")
    return layout


def content(layout, cell):
    items = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            items[f"{info.layer}/{info.datatype}", str(shape.text) if shape.is_text() else shape.polygon] += 1
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else None
        items["instance", layout.cell_name(instance.cell_index), str(instance.dcplx_trans), array] += 1
    return items


def multiple(items, reference):
    if not reference or items.keys() != reference.keys():
        return 0
    key = next(iter(reference))
    count = items[key] // reference[key]
    return count if all(items[key] == count * number for key, number in reference.items()) else 0


def layers(items):
    totals = Counter()
    for key, number in items.items():
        totals["instances" if key[0] == "instance" else key[0]] += number
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", metavar="DESIGN.gds")
    parser.add_argument("kit", metavar="KIT.gds", nargs="+", help="the standard cells' GDS files")
    options = parser.parse_args()

    layout = read(options.gds)
    kit = {}
    for path in options.kit:
        library = read(path)
        if library.dbu != layout.dbu:
            raise CellError(f"{path} has a database unit of {library.dbu} um, {options.gds} one of {layout.dbu} um")
        for cell in library.each_cell():
            if cell.name in kit:
                raise CellError(f"cell {cell.name} of {path} is also in another kit file")
            kit[cell.name] = content(library, cell)

    errors, kit_errors, from_kit = [], 0, 0
    for cell in layout.each_cell():
        items = content(layout, cell)

        # kit cells: the kit's shapes, each as often as in the kit
        if cell.name in kit:
            from_kit += 1
            reference = kit[cell.name]
            if items == reference:
                continue
            count = multiple(items, reference)
            kit_errors += 1
            if count > 1:
                errors.append(f"{cell.name} holds the kit's shapes {count} times")
                continue
            found, wanted = layers(items), layers(reference)
            differing = [f"{key} {found[key]} against {wanted[key]}" for key in sorted(found.keys() | wanted.keys())
                         if found[key] != wanted[key]]
            errors.append(f"{cell.name} differs from the kit: " + (", ".join(differing) or "same counts, other shapes"))
            continue

        # other cells: not empty, and not one content repeated
        if not items:
            errors.append(f"{cell.name} is empty")
            continue
        count = 0
        for number in items.values():
            count = math.gcd(count, number)
            if count == 1:
                break
        if count > 1:
            errors.append(f"{cell.name} holds its content {count} times")

    if not from_kit:
        raise CellError(f"no cell of {options.gds} is a cell of the kit")
    for error in errors:
        print(f"error: {error}")
    others = layout.cells() - from_kit
    if errors:
        print(f"GDS CELLS FAIL: {kit_errors} of {from_kit} kit cells and {len(errors) - kit_errors} of {others} other cells")
        return 1
    print(f"GDS CELLS PASS: {from_kit} kit cells as in the kit and {others} other cells")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CellError as problem:
        print(f"error: {problem}")
        print("GDS CELLS FAIL")
        sys.exit(2)
