#!/usr/bin/env python3
"""Write zero-delay Verilog models of ASAP7 standard cells from their Liberty."""

import argparse
import glob
import gzip
import os
import re
import sys

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\b")
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
KEPT_GROUPS = {"pin", "ff", "latch", "statetable"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(?:R|L|SL)$")


def liberty_files(corner):
    directory = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for tag in FLAVORS.values():
        found = sorted(glob.glob(f"{directory}/asap7sc7p5t_*_{tag}_{corner}_nldm_*.lib*"))
        files += [name for name in found if "FAKE" not in name]
    if not files:
        raise ValueError(f"no Liberty files for corner {corner} under {directory}")
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    depth = 0
    position = start
    while True:
        match = re.compile(r'[{}"]').search(text, position)
        if match is None:
            raise ValueError("unbalanced braces")
        char = match.group()
        if char == '"':
            position = text.index('"', match.end()) + 1
            continue
        depth += 1 if char == "{" else -1
        position = match.end()
        if depth == 0:
            return position


def cell_bodies(files, wanted):
    bodies = {}
    for path in files:
        text = read_text(path)
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name in wanted and name not in bodies:
                end = group_end(text, match.end() - 1)
                bodies[name] = text[match.end():end - 1]
    return bodies


def parse_group(tokens, index):
    """Attributes and kept subgroups of one group body, up to its closing brace."""
    attributes = {}
    groups = []
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            value = tokens[index + 1]
            attributes[name] = value.strip('"')
            index += 2
            if tokens[index] == ";":
                index += 1
            continue
        if tokens[index] != "(":
            raise ValueError(f"unexpected token {tokens[index]!r} after {name}")
        close = tokens.index(")", index)
        arguments = [token.strip('"') for token in tokens[index + 1:close] if token != ","]
        index = close + 1
        if index < len(tokens) and tokens[index] == "{":
            if name in KEPT_GROUPS:
                body, index = parse_group(tokens, index + 1)
                groups.append((name, arguments, body))
            else:
                depth = 1
                index += 1
                while depth:
                    depth += {"{": 1, "}": -1}.get(tokens[index], 0)
                    index += 1
                continue
        elif index < len(tokens) and tokens[index] == ";":
            index += 1
    return {"attributes": attributes, "groups": groups}, index + 1


def tokenize(text):
    return [token for token in TOKEN.findall(text) if token.strip() and not token.startswith("/*") and token != "\\\n"]


class Expression:
    """Liberty boolean function to Verilog."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^]", text)
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def convert(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f"cannot read function near {self.peek()!r}")
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        factors = [self.factor()]
        while self.peek() == "^":
            self.take()
            factors.append(self.factor())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def factor(self):
        token = self.take()
        if token == "!":
            result = "~" + self.factor()
        elif token == "(":
            result = self.disjunction()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses in function")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected {token!r} in function")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog(text):
    return Expression(text).convert()


def load_cells(names, corner="SS"):
    """Parsed Liberty groups of the named cells; physical-only cells have none."""
    physical = {name for name in names if PHYSICAL.match(name)}
    logical = set(names) - physical
    bodies = cell_bodies(liberty_files(corner), logical)
    missing = sorted(logical - set(bodies))
    if missing:
        raise ValueError(f"no Liberty cell for {', '.join(missing)}")
    cells = {name: parse_group(tokenize(body), 0)[0] for name, body in bodies.items()}
    for name in physical:
        cells[name] = {"attributes": {}, "groups": []}
    return cells


def pin_directions(cell):
    return {arguments[0]: group["attributes"].get("direction") for kind, arguments, group in cell["groups"] if kind == "pin"}


def is_flop(cell):
    return any(kind == "ff" for kind, arguments, group in cell["groups"])


def kit_cells(paths):
    found = set()
    for path in paths:
        with open(path) as handle:
            found |= set(KIT_CELL.findall(handle.read()))
    return found


def cell_model(name, cell):
    if PHYSICAL.match(name):
        return f"module {name};\nendmodule\n"
    pins = [(arguments[0], group) for kind, arguments, group in cell["groups"] if kind == "pin"]
    storage = [(kind, arguments, group) for kind, arguments, group in cell["groups"] if kind != "pin"]
    ports = [pin for pin, group in pins if group["attributes"].get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin, group in pins:
        direction = group["attributes"].get("direction")
        if direction in ("input", "output"):
            lines.append(f"  {direction} {pin};")

    gating = cell["attributes"].get("clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate style {gating} is not modelled")
        role = {}
        for pin, group in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if group["attributes"].get(key) == "true":
                    role[key] = pin
        clock = role["clock_gate_clock_pin"]
        enable = role["clock_gate_enable_pin"]
        test = role.get("clock_gate_test_pin")
        opened = f"{enable} | {test}" if test else enable
        lines += [
            "  reg enabled;",
            "  always_latch begin",
            f"    if (!{clock}) enabled = {opened};",
            "  end",
            f"  assign {role['clock_gate_out_pin']} = {clock} & enabled;",
        ]
        return "\n".join(lines + ["endmodule", ""])

    for kind, arguments, group in storage:
        attributes = group["attributes"]
        state, inverse = arguments[0], arguments[1]
        if kind == "statetable":
            raise ValueError(f"{name}: statetable without clock gating is not modelled")
        if "clear" in attributes or "preset" in attributes:
            raise ValueError(f"{name}: asynchronous clear or preset is not modelled")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        if kind == "ff":
            clock = attributes["clocked_on"]
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines.append(f"  always @({edge} {clock.lstrip('!')}) {state} <= {verilog(attributes['next_state'])};")
        else:
            lines += [
                "  always_latch begin",
                f"    if ({verilog(attributes['enable'])}) {state} = {verilog(attributes['data_in'])};",
                "  end",
            ]

    for pin, group in pins:
        attributes = group["attributes"]
        if attributes.get("direction") != "output":
            continue
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog(function)};")
    return "\n".join(lines + ["endmodule", ""])


def write_models(cells, path):
    models = [cell_model(name, cells[name]) for name in sorted(cells)]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("`timescale 1ps / 1ps\n\n" + "\n".join(models))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlists whose kit cells are modelled")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--skip", nargs="*", default=[], help="Verilog files whose modules are not modelled again")
    parser.add_argument("--extra", nargs="*", default=[], help="further cells to model")
    options = parser.parse_args()

    wanted = set(options.extra) | kit_cells(options.netlists)
    defined = set()
    for path in options.skip:
        with open(path) as handle:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    wanted -= defined

    cells = load_cells(wanted, options.corner)
    write_models(cells, options.output)
    print(f"{len(cells)} cell models written to {options.output}")


if __name__ == "__main__":
    try:
        main()
    except ValueError as problem:
        sys.exit(f"error: {problem}")
