#!/usr/bin/env python3
"""Base nets whose wires differ between a level's base and spare final DEFs, with the new cells beside them."""

import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True

from spare_def import LEF_FOLDER, LEFS  # noqa: E402

TECH_LEF = os.path.join(LEF_FOLDER, "asap7_tech_1x_201209.lef")
NEW_PREFIX = "spare_"
TIE_NET_PREFIX = "spare_low_"
TIE_CELL_PREFIX = "spare_tie_"
NEAR = 1.0
BUCKETS = ((0.0, "0"), (0.5, "up to 0.5 um"), (1.0, "0.5 to 1 um"), (2.0, "1 to 2 um"), (5.0, "2 to 5 um"),
           (10.0, "5 to 10 um"), (math.inf, "over 10 um"))
CAUSES = ("scan enable routed anew", "new M2 shape on old track", "tie wire on old track", "new M1 pin under old track",
          "old track taken by a moved net", "beside a new cell", "remote", "wire cut differently")
COLUMNS = ("net", "cause", "layers", "distance_um", "nearest_cell", "nearest_pin", "nearest_master", "tie_cell", "tie_wire_on_track",
           "tie_shape_on_old_place", "new_m1_pin_under_track", "new_m2_shape_on_track", "moved_net_on_old_place",
           "scan_enable", "removed_shapes", "added_shapes", "old_x_um", "old_y_um")
ORIENTATIONS = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")
STATEMENT_KEYWORDS = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP")
HEADER_KEYWORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                   "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE")


class MovesError(Exception):
    pass


def open_file(path):
    try:
        return open(path)
    except OSError as error:
        raise MovesError(f"cannot read {path}: {error.strerror}")


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


# layer widths and via shapes
def read_tech(path, scale):
    widths = {}
    vias = {}
    layer = via = via_layer = None
    with open_file(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "WIDTH" and layer is not None and layer not in widths and len(words) >= 2:
                widths[layer] = round(float(words[1]) * scale)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via is not None and words[0] == "LAYER":
                via_layer = words[1]
            elif via is not None and words[0] == "RECT":
                x0, y0, x1, y1 = (round(float(value) * scale) for value in words[1:5])
                vias[via].append((via_layer, x0, y0, x1, y1))
            elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
                via = via_layer = None
    if not widths or not vias:
        raise MovesError(f"{path} gives no layer widths or no vias")
    return widths, vias


# pin and obstruction shapes of the cells
def read_cells(paths, wanted, scale):
    cells = {}
    for path in paths:
        if wanted <= cells.keys():
            break
        with open_file(path) as handle:
            macro = pin = layer = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in wanted and words[1] not in cells else None
                    if macro:
                        cells[macro] = {"size": None, "shapes": []}
                    pin = layer = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    cells[macro]["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    pin = "OBS"
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer in ("M1", "M2", "V1") and pin not in ("VDD", "VSS"):
                    x0, y0, x1, y1 = (round(float(value) * scale) for value in words[1:5])
                    cells[macro]["shapes"].append((pin, layer, x0, y0, x1, y1))
                elif words[0] == "POLYGON":
                    raise MovesError(f"{path}: {macro} has a polygon, which is not read")
                elif words[0] == "END" and words[1:] == [macro]:
                    macro = None
    missing = sorted(wanted - cells.keys())
    if missing:
        raise MovesError(f"no macro {' '.join(missing)} in {' '.join(paths)}")
    return cells


def place_rect(rect, origin, orientation, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orientation == "N":
        box = (x0, y0, x1, y1)
    elif orientation == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orientation == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orientation == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise MovesError(f"orientation {orientation} of a new cell is not handled")
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.scale = None
        self.components = {}
        self.nets = {}
        self.connections = {}
        self.ndr = {}
        self.def_vias = {}
        self.rules = {}
        self.via_names = set()


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?(?:\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                       r"(\w+))?(?:\s+\+\s+REGION\s+\S+)?(?:\s+\+\s+HALO\s+-?\d+\s+-?\d+\s+-?\d+\s+-?\d+)?\s*;")


def read_def(path):
    """Components, connections and routes of every net, line by line."""
    design = Design(path)
    section = None
    net = None
    statement = ""
    ended = set()
    number = 0

    def fail(text):
        raise MovesError(f"{path}:{number}: {text}")

    with open_file(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped:
                continue

            if section is None:
                words = stripped.split()
                if words[0] == "DESIGN":
                    design.name = words[1]
                elif words[0] == "UNITS":
                    design.scale = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS", "VIAS", "NONDEFAULTRULES"):
                    section = words[0]
                elif words[0] in ("PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS"):
                    section = "skip " + words[0]
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    ended.add("DESIGN")
                elif words[0] not in HEADER_KEYWORDS and not words[0].startswith("#"):
                    fail(f"statement not read: {stripped[:120]}")
                continue

            if stripped == f"END {section.split()[-1]}":
                ended.add(section.split()[-1])
                section = None
                continue
            if section.startswith("skip"):
                continue

            if section == "COMPONENTS":
                statement = f"{statement} {stripped}".strip()
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.fullmatch(statement)
                if match is None:
                    fail(f"component statement not read: {statement[:120]}")
                name, master, x, y, orientation = match.groups()
                if orientation is not None and orientation not in ORIENTATIONS:
                    fail(f"orientation {orientation} not read")
                location = (int(x), int(y)) if x is not None else None
                design.components[name] = (master, location, orientation)
                statement = ""

            elif section == "VIAS":
                statement = f"{statement} {stripped}".strip()
                if not statement.endswith(";"):
                    continue
                words = tokens_of(statement)
                shapes = []
                for index, word in enumerate(words):
                    if word == "RECT":
                        layer = words[index + 1]
                        values = [int(value) for value in words[index + 2:index + 10] if value not in "()"]
                        shapes.append((layer, *values))
                design.def_vias[words[1]] = shapes
                statement = ""

            elif section == "NONDEFAULTRULES":
                words = stripped.split()
                if words[0] == "-":
                    rule = design.rules.setdefault(words[1], {})
                elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                    rule[words[2]] = int(words[words.index("WIDTH") + 1])

            elif section == "NETS":
                words = tokens_of(stripped)
                if words[0] == "-":
                    net = words[1]
                    if net in design.nets:
                        fail(f"net {net} appears twice")
                    design.nets[net] = []
                    design.connections[net] = []
                    read_net_words(design, net, words[2:], fail)
                elif net is None:
                    fail(f"line outside a net: {stripped[:120]}")
                elif words[0] in ("(", "+", "NEW", ";"):
                    read_net_words(design, net, words, fail)
                else:
                    fail(f"line not read: {stripped[:120]}")
                if words[-1] == ";":
                    net = None

    if design.name is None or design.scale is None:
        raise MovesError(f"{path} has no DESIGN or UNITS statement")
    missing = {"COMPONENTS", "NETS", "DESIGN"} - ended
    if missing:
        raise MovesError(f"{path} ends before END {' and END '.join(sorted(missing))}, so it is cut short")
    if net is not None:
        raise MovesError(f"{path}: net {net} has no closing semicolon")
    return design


def read_net_words(design, net, words, fail):
    index = 0
    while index < len(words):
        word = words[index]
        if word == ";":
            index += 1
        elif word == "(":
            if words[index + 3] != ")":
                fail(f"connection not read in {net}")
            design.connections[net].append((words[index + 1], words[index + 2]))
            index += 4
        elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            index = read_route(design, net, words, index + 2, fail)
        elif word == "NEW":
            index = read_route(design, net, words, index + 1, fail)
        elif word == "+" and words[index + 1] == "NONDEFAULTRULE":
            design.ndr[net] = words[index + 2]
            index += 3
        elif word == "+" and words[index + 1] in STATEMENT_KEYWORDS:
            index += 3
        else:
            fail(f"word {word} not read in net {net}")


def read_route(design, net, words, index, fail):
    """One wire, via or patch, as a comparable tuple."""
    layer = words[index]
    index += 1
    taper = False
    mask = None
    points = []
    item = None
    while index < len(words) and words[index] not in ("NEW", "+", ";"):
        word = words[index]
        if word == "TAPER":
            taper = True
            index += 1
        elif word == "TAPERRULE":
            taper = words[index + 1]
            index += 2
        elif word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                fail(f"point ( {' '.join(values)} ) not read in net {net}")
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y, int(values[2]) if len(values) == 3 else None))
            index = end + 1
        elif word == "RECT":
            if len(points) != 1 or words[index + 1] != "(" or words[index + 6] != ")":
                fail(f"patch not read in net {net}")
            offsets = tuple(int(value) for value in words[index + 2:index + 6])
            item = ("rect", layer, points[0][0], points[0][1], offsets)
            index += 7
        elif word == "VIRTUAL":
            fail(f"virtual point in net {net} is not handled")
        else:
            if len(points) != 1 or item is not None:
                fail(f"word {word} not read in a route of net {net}")
            item = ("via", layer, points[0][0], points[0][1], word)
            design.via_names.add(word)
            index += 1
    if item is None:
        if len(points) < 2:
            fail(f"wire of one point in net {net}")
        for start, end in zip(points, points[1:]):
            first, second = sorted((start, end), key=lambda point: (point[0], point[1]))
            design.nets[net].append(("wire", layer, first, second, taper))
    else:
        design.nets[net].append(item)
    return index


class Geometry:
    """Footprints of route items from the widths and vias of the technology."""

    def __init__(self, widths, vias, design):
        self.widths = widths
        self.vias = dict(vias)
        self.vias.update(design.def_vias)
        self.design = design
        unknown = sorted(name for name in design.via_names
                         if not any(shape[0].startswith("M") for shape in self.vias.get(name, ())))
        if unknown:
            raise MovesError(f"{design.path}: via {' '.join(unknown)} has no metal shapes in the LEF or DEF")

    def width(self, net, layer, taper):
        rule = self.design.rules.get(self.design.ndr.get(net)) if not taper else None
        if rule and layer in rule:
            return rule[layer]
        if layer not in self.widths:
            raise MovesError(f"no width of layer {layer}")
        return self.widths[layer]

    def footprints(self, net, item):
        """(layer, rect, track) of an item, track being (direction, coordinate, low, high) of a wire."""
        kind, layer = item[0], item[1]
        if kind == "wire":
            (x0, y0, e0), (x1, y1, e1), taper = item[2], item[3], item[4]
            half = self.width(net, layer, taper) // 2
            e0 = half if e0 is None else e0
            e1 = half if e1 is None else e1
            if y0 == y1:
                return [(layer, (x0 - e0, y0 - half, x1 + e1, y1 + half), ("H", y0, x0, x1))]
            if x0 == x1:
                return [(layer, (x0 - half, y0 - e0, x1 + half, y1 + e1), ("V", x0, y0, y1))]
            raise MovesError(f"diagonal wire in net {net}")
        if kind == "rect":
            x, y, (dx0, dy0, dx1, dy1) = item[2], item[3], item[4]
            return [(layer, (x + dx0, y + dy0, x + dx1, y + dy1), None)]
        x, y, name = item[2], item[3], item[4]
        if name not in self.vias:
            raise MovesError(f"via {name} of net {net} has no shapes")
        return [(shape[0], (x + shape[1], y + shape[2], x + shape[3], y + shape[4]), None)
                for shape in self.vias[name] if shape[0].startswith("M")]


def rect_distance(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Grid:
    """Rectangles binned by layer and a coarse grid, for overlap queries."""

    def __init__(self, step):
        self.step = step
        self.bins = defaultdict(list)

    def keys(self, layer, rect):
        for i in range(rect[0] // self.step, rect[2] // self.step + 1):
            for j in range(rect[1] // self.step, rect[3] // self.step + 1):
                yield layer, i, j

    def add(self, layer, rect, value):
        for key in self.keys(layer, rect):
            self.bins[key].append((rect, value))

    def hits(self, layer, rect):
        found = []
        for key in self.keys(layer, rect):
            for other, value in self.bins.get(key, ()):
                if overlaps(rect, other) and value not in found:
                    found.append(value)
        return found


def new_cell_shapes(spare, cells):
    shapes = []
    for name, (master, location, orientation) in spare.components.items():
        if not name.startswith(NEW_PREFIX):
            continue
        if location is None:
            raise MovesError(f"new cell {name} is not placed")
        cell = cells[master]
        for pin, layer, *rect in cell["shapes"]:
            shapes.append((name, pin, layer, place_rect(rect, location, orientation, cell["size"])))
    return shapes


def scan_enable_nets(spare, cells, reach):
    """Nets of SE pins on cells within reach of a cluster's new cells, as the top's stage takes them."""
    boxes = {}
    for name, (master, location, orientation) in spare.components.items():
        if not name.startswith(NEW_PREFIX):
            continue
        width, height = cells[master]["size"]
        cluster = name.rsplit("_", 1)[1]
        box = (location[0] - reach, location[1] - reach, location[0] + width + reach, location[1] + height + reach)
        if cluster in boxes:
            old = boxes[cluster]
            box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        boxes[cluster] = box
    nets = set()
    for net, connections in spare.connections.items():
        for instance, pin in connections:
            if pin != "SE" or instance.startswith(NEW_PREFIX) or instance not in spare.components:
                continue
            x, y = spare.components[instance][1]
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes.values()):
                nets.add(net)
    return nets


def bucket(distance):
    for limit, label in BUCKETS:
        if distance <= limit:
            return label
    return BUCKETS[-1][1]


def changed_nets(base, spare, geometry_base, geometry_spare):
    """Removed and added shapes, and changed layers, of every base net whose wires differ."""
    missing = sorted(set(base.nets) - set(spare.nets))
    if missing:
        raise MovesError(f"{len(missing)} nets of the base are not in the spare DEF, such as {missing[0]}")
    added_nets = sorted(set(spare.nets) - set(base.nets))
    strange = [net for net in added_nets if not net.startswith(TIE_NET_PREFIX)]
    if strange:
        raise MovesError(f"{len(strange)} new nets are not tie nets, such as {strange[0]}")

    # changed base nets and their removed and added shapes
    changed = {}
    for net, items in base.nets.items():
        old = set(items)
        new = set(spare.nets[net])
        if old != new:
            removed = [shape for item in old - new for shape in geometry_base.footprints(net, item)]
            added = [shape for item in new - old for shape in geometry_spare.footprints(net, item)]
            layers = sorted({item[1] if item[0] != "via" else "V" + item[1][1:] for item in old ^ new})
            changed[net] = (uncovered(removed, added), uncovered(added, removed), layers)
    return changed, added_nets


def uncovered(shapes, others):
    """Parts of shapes that no shape of others covers, so that a wire only cut into other pieces drops out."""
    spans = defaultdict(list)
    for layer, rect, track in others:
        if track is not None:
            axis = 0 if track[0] == "H" else 1
            spans[(layer, track[0], track[1])].append((rect[axis], rect[axis + 2]))
    places = {(layer, rect) for layer, rect, _ in others}
    result = []
    for layer, rect, track in shapes:
        if track is None:
            if (layer, rect) not in places:
                result.append((layer, rect, track))
            continue
        axis = 0 if track[0] == "H" else 1
        pieces = [(rect[axis], rect[axis + 2])]
        for low, high in spans.get((layer, track[0], track[1]), ()):
            pieces = [part for start, end in pieces
                      for part in ((start, min(end, low)), (max(start, high), end)) if part[1] > part[0]]
        for start, end in pieces:
            piece = list(rect)
            piece[axis], piece[axis + 2] = start, end
            result.append((layer, tuple(piece), track))
    return result


def compare(base, spare, geometry_base, geometry_spare, cells, reach):
    changed, added_nets = changed_nets(base, spare, geometry_base, geometry_spare)

    # tie shapes, new cell shapes and the moved nets' new shapes
    tie_tracks = defaultdict(list)
    tie_grid = Grid(2000)
    for net in added_nets:
        for item in spare.nets[net]:
            for layer, rect, track in geometry_spare.footprints(net, item):
                tie_grid.add(layer, rect, net)
                if track is not None:
                    tie_tracks[(layer, track[0], track[1])].append((rect, net))
    shapes = new_cell_shapes(spare, cells)
    cell_grid = Grid(2000)
    by_cluster = defaultdict(list)
    for name, pin, layer, rect in shapes:
        cell_grid.add(layer, rect, (name, pin, layer))
        if pin != "OBS":
            by_cluster[name.rsplit("_", 1)[1]].append((name, pin, rect))
    cluster_boxes = {cluster: (min(r[2][0] for r in pins), min(r[2][1] for r in pins),
                               max(r[2][2] for r in pins), max(r[2][3] for r in pins))
                     for cluster, pins in by_cluster.items()}
    moved_grid = Grid(2000)
    for net, (removed, added, layers) in changed.items():
        for layer, rect, track in added:
            moved_grid.add(layer, rect, net)
    enable_nets = scan_enable_nets(spare, cells, reach) if reach is not None else set()
    via_reach = max(abs(value) for shape in geometry_base.vias["VIA12"] if shape[0] == "M2" for value in shape[1:])

    rows = []
    for net in sorted(changed):
        removed, added, layers = changed[net]
        probe = removed or added
        if not probe:
            rows.append({**dict.fromkeys(COLUMNS, ""), "net": net, "cause": CAUSES[-1], "layers": " ".join(layers),
                         "scan_enable": "yes" if net in enable_nets else "no", "removed_shapes": 0, "added_shapes": 0})
            continue

        # nearest new pin, clusters by distance of their box
        best = (math.inf, None, None)
        for cluster, box in sorted(cluster_boxes.items(),
                                   key=lambda entry: min(rect_distance(entry[1], shape[1]) for shape in probe)):
            if min(rect_distance(box, shape[1]) for shape in probe) > best[0]:
                break
            for name, pin, rect in by_cluster[cluster]:
                distance = min(rect_distance(rect, shape[1]) for shape in probe)
                if distance < best[0]:
                    best = (distance, name, pin)

        # what lies on the old track now
        tie_on_track = set()
        tie_on_place = set()
        m1_under = set()
        m2_on_track = set()
        moved_on_place = set()
        for layer, rect, track in removed:
            if track is not None:
                for other, tie in tie_tracks.get((layer, track[0], track[1]), ()):
                    if overlaps(rect, other):
                        tie_on_track.add(tie)
            tie_on_place.update(tie_grid.hits(layer, rect))
            moved_on_place.update(other for other in moved_grid.hits(layer, rect) if other != net)
            if layer == "M2":
                m2_on_track.update(f"{name}/{pin}" for name, pin, _ in cell_grid.hits("M2", rect))
                if track is not None and track[0] == "H":
                    under = (min(rect[0], track[2] - via_reach), rect[1], max(rect[2], track[3] + via_reach), rect[3])
                else:
                    under = rect
                m1_under.update(f"{name}/{pin}" for name, pin, _ in cell_grid.hits("M1", under) if pin != "OBS")
            elif layer == "M1":
                m1_under.update(f"{name}/{pin}" for name, pin, _ in cell_grid.hits("M1", rect))

        if net in enable_nets:
            cause = CAUSES[0]
        elif m2_on_track:
            cause = CAUSES[1]
        elif tie_on_track or tie_on_place:
            cause = CAUSES[2]
        elif m1_under:
            cause = CAUSES[3]
        elif moved_on_place:
            cause = CAUSES[4]
        elif best[0] / base.scale <= NEAR:
            cause = CAUSES[5]
        else:
            cause = CAUSES[6]

        anchor = probe[0][1]
        rows.append({
            "net": net,
            "cause": cause,
            "layers": " ".join(layers),
            "distance_um": f"{best[0] / base.scale:.3f}",
            "nearest_cell": best[1] or "",
            "nearest_pin": best[2] or "",
            "nearest_master": spare.components[best[1]][0] if best[1] else "",
            "tie_cell": "yes" if best[1] and best[1].startswith(TIE_CELL_PREFIX) else "no",
            "tie_wire_on_track": " ".join(sorted(tie_on_track)),
            "tie_shape_on_old_place": " ".join(sorted(tie_on_place)),
            "new_m1_pin_under_track": " ".join(sorted(m1_under)),
            "new_m2_shape_on_track": " ".join(sorted(m2_on_track)),
            "moved_net_on_old_place": " ".join(sorted(moved_on_place)[:3]),
            "scan_enable": "yes" if net in enable_nets else "no",
            "removed_shapes": len(removed),
            "added_shapes": len(added),
            "old_x_um": f"{(anchor[0] + anchor[2]) / 2 / base.scale:.3f}",
            "old_y_um": f"{(anchor[1] + anchor[3]) / 2 / base.scale:.3f}",
        })
    return rows, added_nets, enable_nets


def summary(design, rows, tie_nets, enable_nets):
    recut = sum(row["cause"] == "wire cut differently" for row in rows)
    lines = [f"{design}: {len(rows)} base nets with changed wires ({recut} only cut differently), {len(tie_nets)} tie nets, "
             f"{len(enable_nets)} scan enable nets beside the clusters"]
    layers = Counter(layer for row in rows for layer in row["layers"].split())
    lines += ["", f"{'layer':<10} {'nets':>6}"]
    lines += [f"{layer:<10} {layers[layer]:>6}" for layer in sorted(layers)]
    distances = Counter(bucket(float(row["distance_um"])) for row in rows if row["distance_um"])
    lines += ["", f"{'distance':<14} {'nets':>6}"]
    lines += [f"{label:<14} {distances[label]:>6}" for _, label in BUCKETS if distances[label]]
    causes = Counter(row["cause"] for row in rows)
    lines += ["", f"{'cause':<32} {'nets':>6}"]
    lines += [f"{cause:<32} {causes[cause]:>6}" for cause in CAUSES if causes[cause]]
    flags = (("tie wire on the old track", "tie_wire_on_track"), ("tie shape on the old place", "tie_shape_on_old_place"),
             ("new M1 pin under the old track", "new_m1_pin_under_track"),
             ("new M2 shape on the old track", "new_m2_shape_on_track"),
             ("moved net on the old place", "moved_net_on_old_place"))
    lines += ["", f"{'finding, alone':<32} {'nets':>6}"]
    lines += [f"{label:<32} {sum(bool(row[field]) for row in rows):>6}" for label, field in flags]
    nearest = Counter(row["nearest_master"].split("_")[0] for row in rows
                      if row["distance_um"] and float(row["distance_um"]) <= NEAR)
    lines += ["", f"{'nearest new cell within 1 um':<32} {'nets':>6}"]
    lines += [f"{kind:<32} {count:>6}" for kind, count in nearest.most_common()]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", metavar="BASE.def")
    parser.add_argument("spare", metavar="SPARE.def")
    parser.add_argument("output", metavar="FOLDER")
    parser.add_argument("--scan-enable-reach", type=float, metavar="UM",
                        help="mark SE nets of cells within this reach of a cluster as routed anew by the stage")
    parser.add_argument("--lef", action="append", help="cell LEF, in place of the kit's R, L and SL LEFs")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    options = parser.parse_args()

    base = read_def(options.base)
    spare = read_def(options.spare)
    if base.name != spare.name or base.scale != spare.scale:
        raise MovesError(f"{options.base} ({base.name}) and {options.spare} ({spare.name}) are not the same level")
    widths, vias = read_tech(options.tech_lef, base.scale)
    masters = {master for name, (master, _, _) in spare.components.items() if name.startswith(NEW_PREFIX)}
    if not masters:
        raise MovesError(f"{options.spare} holds no new cell named {NEW_PREFIX}*")
    cells = read_cells(options.lef or LEFS, masters, base.scale)
    reach = None if options.scan_enable_reach is None else round(options.scan_enable_reach * base.scale)

    rows, tie_nets, enable_nets = compare(base, spare, Geometry(widths, vias, base), Geometry(widths, vias, spare),
                                          cells, reach)

    os.makedirs(options.output, exist_ok=True)
    table = os.path.join(options.output, f"{base.name}_spare_moves.csv")
    with open(table, "w") as handle:
        writer = csv.DictWriter(handle, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    lines = summary(base.name, rows, tie_nets, enable_nets)
    with open(os.path.join(options.output, f"{base.name}_spare_moves.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"\ntable in {table}")


if __name__ == "__main__":
    try:
        main()
    except MovesError as problem:
        print(f"error: {problem}", file=sys.stderr)
        sys.exit(1)
