"""Spare cells of a level's final DEF, their placement and whether a fix has used them."""

import os
import re
from dataclasses import dataclass

FUNCTIONS = ("inv", "inv_strong", "buf", "buf_strong", "nand2", "nor2", "aoi22", "oai22", "xor2", "mux2",
             "flop_a", "flop_b", "clock_gate")
TIE_KINDS = ("inv", "buf", "nand2", "aoi22", "xor2", "flop_a", "flop_b", "clock_gate")

# cluster prefix, count and digits of each level
CLUSTER_GROUPS = {
    "xbar_tile": (("core", 13, 2),),
    "xbar_top": (("east", 15, 2), ("spine", 8, 1)),
}

LEF_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = tuple(os.path.join(LEF_FOLDER, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL"))

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_END = re.compile(r"(?:^|\s)[+;]")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROTATED = ("E", "W", "FE", "FW")


class SpareError(Exception):
    pass


@dataclass
class Macro:
    width: float
    height: float
    inputs: tuple
    outputs: tuple


@dataclass
class Spare:
    name: str
    cell: str
    function: str
    cluster: str
    x: float
    y: float
    orientation: str
    status: str
    serves: str = ""


@dataclass
class Level:
    design: str
    die: tuple
    spares: list


def cluster_names(design):
    if design not in CLUSTER_GROUPS:
        raise SpareError(f"no spare clusters are defined for design {design}")
    return [f"{prefix}{index:0{digits}d}" for prefix, count, digits in CLUSTER_GROUPS[design] for index in range(count)]


def cluster_range(design):
    return " and ".join(f"{prefix}{0:0{digits}d} to {prefix}{count - 1:0{digits}d}"
                        for prefix, count, digits in CLUSTER_GROUPS[design])


def scan_def(path):
    """Header, spare and tie components, and the nets that reach them."""
    header = {}
    components = {}
    nets = []
    section = None
    statement = None
    collecting = False
    try:
        handle = open(path)
    except OSError as error:
        raise SpareError(f"cannot read {path}: {error.strerror}")

    with handle:
        for line in handle:
            if section == "NETS":
                if line.startswith("END NETS"):
                    break
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net, _, stripped = stripped[2:].partition(" ")
                    pieces = []
                    collecting = True
                elif not collecting:
                    continue
                end = NET_END.search(stripped)
                pieces.append(stripped if end is None else stripped[:end.start()])
                if end is not None:
                    collecting = False
                    text = " ".join(pieces)
                    if "spare_" in text:
                        nets.append((net, CONNECTION.findall(text)))

            elif section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    # Without spares the nets are not needed, and the top's take most of the file.
                    if not components:
                        break
                    continue
                stripped = line.strip()
                if stripped.startswith("- "):
                    statement = stripped if stripped.startswith("- spare_") else None
                elif statement is not None:
                    statement += " " + stripped
                if statement is not None and statement.endswith(";"):
                    words = statement.split()
                    components[words[1]] = (words[2], statement)
                    statement = None

            elif line.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif line.startswith("NETS "):
                section = "NETS"
            elif line.startswith(("DESIGN ", "UNITS ", "DIEAREA ")):
                header[line.split(None, 1)[0]] = line.strip()

    if "DESIGN" not in header:
        raise SpareError(f"{path} has no DESIGN statement")
    if not components:
        raise SpareError(f"{path} holds no spare cell")
    return header, components, nets


def read_macros(paths, wanted):
    macros = {}
    for path in paths:
        if wanted <= macros.keys():
            break
        try:
            handle = open(path)
        except OSError as error:
            raise SpareError(f"cannot read {path}: {error.strerror}")
        with handle:
            macro = pin = size = None
            pins = {}
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in wanted and words[1] not in macros else None
                    pin = size = None
                    pins = {}
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = {"DIRECTION": None, "USE": "SIGNAL"}
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    pins[pin][words[0]] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if size is None:
                        raise SpareError(f"{path}: macro {macro} has no SIZE")
                    signals = {name: entry["DIRECTION"] for name, entry in pins.items()
                               if entry["USE"] not in ("POWER", "GROUND")}
                    macros[macro] = Macro(size[0], size[1],
                                          tuple(name for name, direction in signals.items() if direction == "INPUT"),
                                          tuple(name for name, direction in signals.items() if direction in ("OUTPUT", "INOUT")))
                    macro = None
    missing = sorted(wanted - macros.keys())
    if missing:
        raise SpareError(f"no macro {' '.join(missing)} in {' '.join(paths)}")
    return macros


def read_header(path, header):
    design = header["DESIGN"].split()[1]
    units = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", header.get("UNITS", ""))
    if units is None:
        raise SpareError(f"{path} has no UNITS DISTANCE MICRONS statement")
    scale = int(units[1])
    points = POINT.findall(header.get("DIEAREA", ""))
    if len(points) != 2:
        raise SpareError(f"{path}: the die area is not a rectangle of two points")
    (x0, y0), (x1, y1) = [(int(x) / scale, int(y) / scale) for x, y in points]
    return design, scale, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def split_name(name, design, clusters):
    """(function, cluster) of a spare, or the way its name breaks the convention."""
    function, _, cluster = name[len("spare_"):].rpartition("_")
    if cluster not in clusters:
        return None, f"spare name {name} names no cluster of {design} ({cluster_range(design)})"
    if function.startswith("tie_"):
        if function[len("tie_"):] not in TIE_KINDS:
            return None, f"tie name {name} names no group of spares ({', '.join(TIE_KINDS)})"
        return (function, cluster), None
    if function not in FUNCTIONS:
        return None, f"spare name {name} has the unknown function {function or 'of nothing'}"
    return (function, cluster), None


def read_level(path, lefs=LEFS):
    header, components, nets = scan_def(path)
    design, scale, die = read_header(path, header)
    clusters = cluster_names(design)
    problems = []

    # names and placement
    ties = {}
    spares = []
    for name, (cell, statement) in sorted(components.items()):
        parts, problem = split_name(name, design, clusters)
        if problem:
            problems.append(problem)
            continue
        function, cluster = parts
        if function.startswith("tie_"):
            ties[name] = cell
            continue
        placement = PLACEMENT.search(statement)
        if placement is None or placement[1] not in ("PLACED", "FIXED") or placement[2] is None:
            state = placement[1] if placement else "without placement"
            problems.append(f"{name} is {state}, not PLACED or FIXED")
            continue
        spares.append((name, cell, function, cluster, int(placement[2]), int(placement[3]), placement[4]))

    # tie cells of each cluster
    for cluster in sorted({spare[3] for spare in spares}):
        missing = [f"spare_tie_{kind}_{cluster}" for kind in TIE_KINDS if f"spare_tie_{kind}_{cluster}" not in ties]
        if missing:
            problems.append(f"cluster {cluster} lacks its tie cells {', '.join(missing)}")
    if problems:
        raise SpareError("\n".join(problems))

    macros = read_macros(lefs, {spare[1] for spare in spares} | set(ties.values()))
    for name, cell in ties.items():
        if not macros[cell].outputs:
            raise SpareError(f"tie cell {name} ({cell}) has no output pin")

    # pins on nets
    pin_nets = {}
    net_pins = {}
    tie_nets = set()
    for net, connections in nets:
        net_pins[net] = [(instance.replace("\\", ""), pin) for instance, pin in connections]
        for instance, pin in connections:
            if instance in components:
                pin_nets.setdefault((instance, pin), []).append(net)
            if instance in ties and pin in macros[ties[instance]].outputs:
                tie_nets.add(net)

    result = []
    for name, cell, function, cluster, x, y, orientation in spares:
        macro = macros[cell]
        floating = [pin for pin in macro.inputs if (name, pin) not in pin_nets]
        if floating:
            problems.append(f"input {' '.join(floating)} of {name} is on no net")
            continue
        tied = all(net in tie_nets for pin in macro.inputs for net in pin_nets[(name, pin)])
        driving = any((name, pin) in pin_nets for pin in macro.outputs)
        width, height = (macro.height, macro.width) if orientation in ROTATED else (macro.width, macro.height)
        # the pins that a used spare's output now drives
        loads = []
        for pin in macro.outputs:
            for net in pin_nets.get((name, pin), []):
                loads += [f"{instance}/{load}" for instance, load in net_pins[net] if instance != name]
        result.append(Spare(name, cell, function, cluster, round(x / scale + width / 2, 4), round(y / scale + height / 2, 4),
                            orientation, "unused" if tied and not driving else "used", " ".join(sorted(loads))))
    if problems:
        raise SpareError("\n".join(problems))

    result.sort(key=lambda spare: (spare.cluster, FUNCTIONS.index(spare.function)))
    return Level(design, die, result)
