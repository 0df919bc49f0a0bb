#!/usr/bin/env python3
"""Hand-off views of one level, each present and with the same pins."""

import argparse
import csv
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))

from netlist import NetlistError, read_modules  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SIDES = ("north", "south", "east", "west")
DIRECTIONS = ("input", "output", "inout")
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class ViewError(Exception):
    pass


def view_names(design):
    return ([f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.spef", f"{design}.pins.csv"]
            + [f"{design}_{corner}.lib" for corner in CORNERS]
            + [f"{design}.{mode}.sdc" for mode in MODES])


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def lef_pins(path, design):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if macro is None:
        raise ViewError(f"{path}: no MACRO {design}")
    signals, supplies = {}, set()
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
        use = re.search(r"^\s*USE (\w+)", body, re.M)
        if direction is None:
            raise ViewError(f"{path}: pin {name} has no DIRECTION")
        if use is not None and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
        else:
            signals[name] = direction.group(1).lower()
    return signals, supplies


def netlist_pins(path, design):
    modules = read_modules([path])
    if design not in modules:
        raise ViewError(f"{path}: no module {design}")
    module = modules[design]
    pins = {}
    for port in module.ports:
        if port not in module.directions:
            raise ViewError(f"{path}: port {port} has no direction")
        for bit in module.port_bits(port):
            pins[bit.lstrip("\\")] = module.directions[port]
    return pins


def liberty_groups(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(read_text(path))
              if not token.isspace() and not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 3 if tokens[position + 2] == ";" else 2
            elif position < len(tokens) and tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group()
                    if position >= len(tokens) or tokens[position] != "}":
                        raise ViewError(f"{path}: group {name} is not closed")
                    position += 1
                    children.append((name, arguments, inner_attributes, inner_children))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise ViewError(f"{path}: cannot read near {name!r}")
        return attributes, children

    attributes, children = group()
    if position != len(tokens) or len(children) != 1 or children[0][0] != "library":
        raise ViewError(f"{path}: not one library group")
    return children[0]


def liberty_pins(path, design, library_name):
    _, arguments, _, children = liberty_groups(path)
    if arguments != [library_name]:
        raise ViewError(f"{path}: library is {' '.join(arguments)}, not {library_name}")
    bus_types = {arguments[0]: attributes for kind, arguments, attributes, _ in children if kind == "type"}
    cells = [child for child in children if child[0] == "cell" and child[1] == [design]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {design}")
    pins = {}
    for kind, arguments, attributes, inner in cells[0][3]:
        if kind == "pin":
            pins[arguments[0]] = attributes.get("direction")
        elif kind == "bus":
            name = arguments[0]
            bus_type = bus_types.get(attributes.get("bus_type"))
            if bus_type is None:
                raise ViewError(f"{path}: bus {name} has no type")
            first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            step = 1 if last >= first else -1
            bits = [f"{name}[{index}]" for index in range(first, last + step, step)]
            for bit in bits:
                pins[bit] = attributes.get("direction")
            for inner_kind, inner_arguments, inner_attributes, _ in inner:
                if inner_kind == "pin":
                    if inner_arguments[0] not in bits:
                        raise ViewError(f"{path}: pin {inner_arguments[0]} lies outside bus {name}")
                    pins[inner_arguments[0]] = inner_attributes.get("direction", pins[inner_arguments[0]])
    return pins


def table_pins(path):
    pins, along, problems = {}, {side: [] for side in SIDES}, []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        columns = ["pin", "direction", "side", "layer", "x_um", "y_um", "order"]
        if reader.fieldnames != columns:
            raise ViewError(f"{path}: columns are {reader.fieldnames}, not {columns}")
        for row in reader:
            line = reader.line_num
            if row["pin"] in pins:
                raise ViewError(f"{path}:{line}: pin {row['pin']} is listed twice")
            if row["side"] not in SIDES or row["direction"] not in DIRECTIONS or not row["layer"]:
                raise ViewError(f"{path}:{line}: cannot read {row}")
            try:
                x, y, order = float(row["x_um"]), float(row["y_um"]), int(row["order"])
            except ValueError:
                raise ViewError(f"{path}:{line}: cannot read {row}")
            pins[row["pin"]] = row["direction"]
            along[row["side"]].append((order, x if row["side"] in ("north", "south") else y, row["pin"]))
    for side, entries in along.items():
        entries.sort()
        if [entry[0] for entry in entries] != list(range(1, len(entries) + 1)):
            problems.append(f"{path}: the {side} edge is not numbered 1 to {len(entries)}")
        for before, after in zip(entries, entries[1:]):
            if after[1] < before[1]:
                problems.append(f"{path}: {after[2]} is numbered after {before[2]} on the {side} edge but lies before it")
    return pins, problems


def counted(count):
    return f"{count} pin" if count == 1 else f"{count} pins"


def listed(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def compare(reference_name, reference, view_name, found):
    problems = []
    missing = reference.keys() - found.keys()
    extra = found.keys() - reference.keys()
    if missing:
        problems.append(f"{view_name} lacks {counted(len(missing))} of {reference_name}: {listed(missing)}")
    if extra:
        problems.append(f"{view_name} has {counted(len(extra))} that {reference_name} lacks: {listed(extra)}")
    turned = [name for name in reference.keys() & found.keys() if reference[name] != found[name]]
    if turned:
        problems.append(f"{view_name} gives {counted(len(turned))} another direction than {reference_name}: {listed(turned)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("design")
    parser.add_argument("--view", action="append", default=[], metavar="NAME=PATH",
                        help="read PATH in place of the view NAME of the folder")
    options = parser.parse_args()

    paths = {name: os.path.join(options.folder, name) for name in view_names(options.design)}
    for replacement in options.view:
        name, _, path = replacement.partition("=")
        if name not in paths or not path:
            raise ViewError(f"--view {replacement}: no view of that name")
        paths[name] = path

    errors = []
    for name, path in paths.items():
        if not os.path.isfile(path):
            errors.append(f"{name} is missing ({path})")
        elif os.path.getsize(path) == 0:
            errors.append(f"{name} is empty ({path})")
    if errors:
        return errors

    design = options.design
    with open(paths[f"{design}.gds"], "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            errors.append(f"{design}.gds does not begin with a GDSII header")
    if f'*DESIGN "{design}"' not in read_text(paths[f"{design}.spef"])[:1000]:
        errors.append(f"{design}.spef is not the SPEF of {design}")
    for mode in MODES:
        text = read_text(paths[f"{design}.{mode}.sdc"])
        if f"current_design {design}" not in text or "create_clock" not in text:
            errors.append(f"{design}.{mode}.sdc names no clock of {design}")

    lef, supplies = lef_pins(paths[f"{design}.lef"], design)
    print(f"{design}.lef: {len(lef)} signal pins, supplies {' '.join(sorted(supplies)) or 'none'}")
    views = [(f"{design}.v", netlist_pins(paths[f"{design}.v"], design))]
    for corner in CORNERS:
        name = f"{design}_{corner}.lib"
        found = liberty_pins(paths[name], design, f"{design}_{corner}")
        views.append((name, {pin: direction for pin, direction in found.items() if pin not in supplies}))
    table, problems = table_pins(paths[f"{design}.pins.csv"])
    errors += problems
    views.append((f"{design}.pins.csv", table))
    for name, found in views:
        print(f"{name}: {len(found)} signal pins")
        errors += compare(f"{design}.lef", lef, name, found)
    return errors


if __name__ == "__main__":
    try:
        problems = main()
    except (ViewError, NetlistError, OSError, KeyError, ValueError) as problem:
        problems = [str(problem)]
    for problem in problems:
        print(f"error: {problem}")
    print("HANDOFF CHECK FAIL" if problems else "HANDOFF CHECK PASS")
    sys.exit(1 if problems else 0)
