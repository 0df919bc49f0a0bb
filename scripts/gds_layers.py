#!/usr/bin/env python3
"""GDS layers that differ between two streams of one design, checked against the layers a change may touch."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECHNOLOGY = os.path.join(FLOW_HOME, "platforms", "asap7", "KLayout", "asap7.lyt")
PURPOSES = ("pin", "label", "net", "blockage")


class LayerError(Exception):
    pass


def read_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise LayerError(f"cannot read {path}: {error}")


def layer_names(technology):
    names = {}

    # display names of the base layers
    root = read_xml(technology)
    properties = root.findtext("layer-properties_file")
    if properties:
        for node in read_xml(os.path.join(os.path.dirname(technology), properties)).iter("properties"):
            source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", node.findtext("source", ""))
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name", "")).split()
            if source is None or not words:
                continue
            if words[-1].lower() == "drawing":
                name = "_".join(words[:-1])
            elif words[-1].lower() in PURPOSES:
                name = "_".join(words[:-1]) + "." + words[-1].upper()
            else:
                name = "_".join(words)
            names[int(source.group(1)), int(source.group(2))] = name

    # the streamer's own names take precedence
    mapping = root.findtext("reader-options/lefdef/layer-map", "")
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping):
        names[int(layer), int(datatype)] = name
    if not names:
        raise LayerError(f"{technology} names no layer")
    return names


def shape_key(shape):
    if shape.is_text():
        return hash(shape.text)
    polygon = shape.polygon
    return hash(polygon if polygon is not None else str(shape))


def digest(path, top_name):
    if not os.path.isfile(path):
        raise LayerError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise LayerError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise LayerError(f"{path} has no cell {top_name}")
    infos = {index: layout.get_info(index) for index in layout.layer_indexes()}
    layers = {index: (info.layer, info.datatype) for index, info in infos.items()}
    wanted = set(top.called_cells()) | {top.cell_index()}

    cells = {}
    for index in layout.each_cell_bottom_up():
        if index not in wanted:
            continue
        cell = layout.cell(index)
        shapes, placed = {}, Counter()

        # Shapes and placements are counted, so that one held twice in one
        # file and once in the other is a difference.
        for layer, key in layers.items():
            container = cell.shapes(layer)
            if not container.is_empty():
                shapes[key] = Counter(shape_key(shape) for shape in container.each())
                placed[key] += container.size()

        # placements by child, arrays weighted by their size
        placements, weights = defaultdict(Counter), {}
        for instance in cell.each_inst():
            transformation = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
            key = hash((transformation, str(instance.a), str(instance.b), instance.na, instance.nb)
                       if instance.is_regular_array() else transformation)
            placements[instance.cell_index][key] += 1
            if instance.is_regular_array():
                weights[key] = instance.na * instance.nb
        children = {}
        for child, keys in placements.items():
            name = layout.cell_name(child)
            children[name] = keys
            count = sum(weights.get(key, 1) * repeats for key, repeats in keys.items())
            for key, number in cells[name]["placed"].items():
                placed[key] += count * number
        cells[cell.name] = {"shapes": shapes, "children": children, "weights": weights, "placed": +placed}
    return cells


def compare(base, change):
    rows = defaultdict(lambda: [0, 0, set()])
    for name in sorted(base.keys() | change.keys()):
        if name not in change or name not in base:
            for key in (base.get(name) or change.get(name))["placed"]:
                rows[key][2].add(name)
            continue
        old, new = base[name], change[name]

        # own shapes
        for key in old["shapes"].keys() | new["shapes"].keys():
            before, after = old["shapes"].get(key, Counter()), new["shapes"].get(key, Counter())
            removed, added = sum((before - after).values()), sum((after - before).values())
            if removed or added:
                rows[key][0] += removed
                rows[key][1] += added
                rows[key][2].add(name)

        # placements, charged to every layer the child holds
        for child in old["children"].keys() | new["children"].keys():
            before, after = old["children"].get(child, Counter()), new["children"].get(child, Counter())
            for side, (cell, difference) in enumerate(((old, before - after), (new, after - before))):
                count = sum(cell["weights"].get(key, 1) * repeats for key, repeats in difference.items())
                if not count:
                    continue
                for key, number in (base if side == 0 else change)[child]["placed"].items():
                    rows[key][side] += count * number
                    rows[key][2].add(name)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", metavar="BASE.gds")
    parser.add_argument("change", metavar="CHANGE.gds")
    parser.add_argument("--top", required=True, help="top cell, the same in both files")
    parser.add_argument("--allow", default="", help="comma-separated layer names that may differ, such as M2,V2,M3")
    parser.add_argument("--report", help="file that receives the same text")
    options = parser.parse_args()

    names = layer_names(TECHNOLOGY)
    allowed = {name for name in options.allow.split(",") if name}
    unknown = sorted(allowed - set(names.values()))
    if unknown:
        raise LayerError(f"--allow names layers that {TECHNOLOGY} does not: {' '.join(unknown)}")

    base = digest(options.base, options.top)
    change = digest(options.change, options.top)
    rows = compare(base, change)

    lines = [f"base   {options.base}: {len(base)} cells under {options.top}",
             f"change {options.change}: {len(change)} cells under {options.top}"]
    for title, first, second in (("base", base, change), ("change", change, base)):
        only = sorted(first.keys() - second.keys())
        lines.append(f"cells only in {title}: {len(only)}" + (f" ({' '.join(only)})" if only else ""))
    lines.append("")

    label = {key: names.get(key, f"layer {key[0]}/{key[1]}") for key in rows}
    if rows:
        lines.append(f"{'layer':<12} {'gds':>7} {'base only':>10} {'change only':>12} {'cells':>6}")
    for key in sorted(rows):
        removed, added, affected = rows[key]
        lines.append(f"{label[key]:<12} {key[0]:>3}/{key[1]:<3} {removed:>10} {added:>12} {len(affected):>6}")
    lines.append("layers differing: " + (" ".join(label[key] for key in sorted(rows)) or "none"))

    unnamed = [label[key] for key in sorted(rows) if key not in names]
    refused = [label[key] for key in sorted(rows) if key in names and names[key] not in allowed]
    if refused:
        lines.append("not allowed: " + " ".join(refused))
    if unnamed:
        lines.append(f"error: differing layers without a name in {TECHNOLOGY}: {' '.join(unnamed)}")
    lines.append("GDS LAYERS FAIL" if refused or unnamed else "GDS LAYERS PASS")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        try:
            with open(options.report, "w") as handle:
                handle.write(text)
        except OSError as error:
            raise LayerError(f"cannot write {options.report}: {error.strerror}")
    return 2 if unnamed else 1 if refused else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LayerError as problem:
        print(f"error: {problem}", file=sys.stderr)
        print("GDS LAYERS FAIL")
        sys.exit(2)
