#!/usr/bin/env python3
"""Fills the empty tile cell of a top's GDS from the tile's own GDS."""

import argparse
import sys
from collections import Counter

import klayout.db as db


class StreamError(Exception):
    pass


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise StreamError(f"cannot read {path}: {error}")
    return layout


def content(layout, cell):
    items = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            items[info.layer, info.datatype, str(shape.text) if shape.is_text() else shape.polygon] += 1
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else None
        items[layout.cell_name(instance.cell_index), str(instance.dcplx_trans), array] += 1
    return items


def copy(source_layout, source, target_layout, target, layers, cells):
    target.copy_shapes(source, layers)
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cells[array.cell_index]
        if instance.prop_id:
            target.insert(array, target_layout.properties_id(source_layout.properties_array(instance.prop_id)))
        else:
            target.insert(array)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", metavar="TOP.gds", help="the top streamed with the kit's cells alone")
    parser.add_argument("tile", metavar="TILE.gds")
    parser.add_argument("output", metavar="OUTPUT.gds")
    options = parser.parse_args()

    top = read(options.top)
    tile = read(options.tile)
    if top.dbu != tile.dbu:
        raise StreamError(f"{options.tile} has a database unit of {tile.dbu} um, {options.top} one of {top.dbu} um")
    roots = tile.top_cells()
    if len(roots) != 1:
        raise StreamError(f"{options.tile} has {len(roots)} top cells, not one")
    source = roots[0]
    target = top.cell(source.name)
    if target is None:
        raise StreamError(f"{options.top} has no cell {source.name}")
    if not target.is_empty():
        raise StreamError(f"cell {source.name} of {options.top} is not empty")
    layers = db.LayerMapping()
    layers.create_full(top, tile)

    # Each cell below the tile goes to the top's cell of its name, which must
    # hold the same shapes, and is copied only where the top has none. Read
    # into one layout, both copies would add up in one cell.
    cells, joined, added = {}, 0, 0
    below = set(source.called_cells())
    for index in tile.each_cell_bottom_up():
        if index not in below:
            continue
        cell = tile.cell(index)
        existing = top.cell(cell.name)
        if existing is None:
            existing = top.create_cell(cell.name)
            copy(tile, cell, top, existing, layers, cells)
            added += 1
        elif content(tile, cell) != content(top, existing):
            raise StreamError(f"cell {cell.name} of {options.tile} differs from the cell of that name in {options.top}")
        else:
            joined += 1
        cells[index] = existing.cell_index()

    copy(tile, source, top, target, layers, cells)
    try:
        top.write(options.output)
    except RuntimeError as error:
        raise StreamError(f"cannot write {options.output}: {error}")
    print(f"{source.name}: {joined} cells joined to those of the top, {added} added from {options.tile}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except StreamError as problem:
        print(f"error: {problem}", file=sys.stderr)
        sys.exit(1)
