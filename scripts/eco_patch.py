#!/usr/bin/env python3
"""Work out a functional patch of a routed netlist from two synthesis runs.

A register has changed where Yosys cannot prove its next state equal in the
base and the patched synthesis, with registers, ports and the outputs of
hardened blocks cut as free inputs. Its input cone is copied from the
patched netlist. The copy stops at every net whose values, on the same
random values of the leaves, equal those of a net of the routed netlist,
which it joins instead. Random values only propose these joins, and Yosys
proves each one before it is taken. The final netlist is proved against the
patched RTL by sign-off's equivalence check.
"""

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from cell_models import Expression, is_flop, load_cells, pin_directions, verilog  # noqa: E402
from netlist import NetlistError, Nets, read_modules  # noqa: E402

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB\d)")
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
# A net that is almost always 0 or 1 over the patterns looks equal to too
# many others, so it is copied and never joined.
RARE = 64
# equal nets offered for each join, of which the flow takes the nearest
CANDIDATES = 16


class Function(Expression):
    """Liberty boolean function to a Python expression on pattern words."""

    def factor(self):
        token = self.take()
        if token == "!":
            result = f"(MASK ^ {self.factor()})"
        elif token == "(":
            result = self.disjunction()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses in function")
        elif token in ("0", "1"):
            result = "MASK" if token == "1" else "0"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = f"pins[{token!r}]"
        else:
            raise ValueError(f"unexpected {token!r} in function")
        while self.peek() == "'":
            self.take()
            result = f"(MASK ^ {result})"
        return result


class Library:
    def __init__(self, names):
        self.cells = load_cells(names)
        self.functions = {}
        self.expressions = {}
        self.outputs = {}
        self.flops = set()
        for name, cell in self.cells.items():
            if is_flop(cell):
                self.flops.add(name)
            directions = pin_directions(cell)
            self.outputs[name] = {pin for pin, direction in directions.items() if direction == "output"}
            for kind, arguments, group in cell["groups"]:
                function = group["attributes"].get("function")
                if kind == "pin" and arguments[0] in self.outputs[name] and function:
                    self.expressions[(name, arguments[0])] = verilog(function)
                    code = Function(function).convert()
                    self.functions[(name, arguments[0])] = eval(f"lambda pins: {code}", {"MASK": MASK})


def register_name(instance):
    return instance.lstrip("\\").split("$", 1)[0]


def leaf_value(key):
    return random.Random(repr(key)).getrandbits(PATTERNS)


class Design:
    def __init__(self, path, top, library, macro_outputs):
        modules = read_modules([path])
        if top not in modules:
            raise NetlistError(f"{path} has no module {top}")
        self.path = path
        self.library = library
        self.module = modules[top]
        self.nets = Nets(self.module)
        self.driver = {}
        self.registers = {}
        self.instances = {}
        for instance in self.module.instances:
            self.instances[instance.name.lstrip("\\")] = instance
            kit = KIT_CELL.match(instance.cell)
            if kit and instance.cell in library.flops:
                key = register_name(instance.name)
                if key in self.registers:
                    raise NetlistError(f"{path}: register {key} appears twice")
                self.registers[key] = instance
            outputs = library.outputs.get(instance.cell, set()) if kit else macro_outputs
            for pin, bits in instance.connections.items():
                if pin in outputs:
                    for position, bit in enumerate(bits):
                        self.driver[self.nets.find(bit)] = (instance, pin, position)
        self.inputs = {self.nets.find(bit) for name, kind in self.module.directions.items() if kind == "input"
                       for bit in self.module.port_bits(name)}
        self.values = {}

    def leaf(self, net):
        """The leaf key of a net, or None where a logic cell drives it."""
        if net.startswith("1'b"):
            return ("const", net[3:])
        if net in self.inputs:
            return ("port", net.lstrip("\\"))
        if net not in self.driver:
            return ("undriven", net)
        instance, pin, position = self.driver[net]
        if not KIT_CELL.match(instance.cell):
            return ("macro", instance.name.lstrip("\\"), pin, position)
        if instance.cell in self.library.flops:
            return ("register", register_name(instance.name), pin)
        if TIE.match(instance.cell):
            return ("const", "1" if instance.cell.startswith("TIEHI") else "0")
        return None

    def value(self, bit):
        root = self.nets.find(bit)
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            key = self.leaf(net)
            if key is not None:
                if key[0] == "const":
                    self.values[net] = MASK if key[1] == "1" else 0
                elif key[0] == "undriven":
                    raise NetlistError(f"{self.path}: net {net} has no driver")
                else:
                    self.values[net] = leaf_value(key)
                stack.pop()
                continue
            instance, pin, position = self.driver[net]
            pins = {}
            pending = []
            for input_pin, bits in instance.connections.items():
                if input_pin in self.library.outputs[instance.cell] or not bits:
                    continue
                input_net = self.nets.find(bits[0])
                if input_net in self.values:
                    pins[input_pin] = self.values[input_net]
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            function = self.library.functions.get((instance.cell, pin))
            if function is None:
                raise NetlistError(f"{self.path}: no function for {instance.cell}/{pin}")
            self.values[net] = function(pins)
            stack.pop()
        return self.values[root]


def key_name(prefix, key):
    return prefix + hashlib.sha1(repr(key).encode()).hexdigest()[:16]


def cut_module(design, name, prefix, leaves, outputs):
    """The design's logic between its leaves and the named nets."""
    roots = {}

    def net(bit):
        root = design.nets.find(bit)
        if root.startswith("1'b"):
            return root
        if root not in roots:
            roots[root] = f"{prefix}{len(roots)}"
        return roots[root]

    body = []
    for instance in design.module.instances:
        if not KIT_CELL.match(instance.cell) or instance.cell in design.library.flops:
            continue
        for pin in design.library.outputs.get(instance.cell, ()):
            bits = instance.connections.get(pin)
            if not bits:
                continue
            expression = design.library.expressions.get((instance.cell, pin))
            if expression is None:
                if TIE.match(instance.cell):
                    expression = "1'b1" if instance.cell.startswith("TIEHI") else "1'b0"
                else:
                    continue
            pins = {input_pin: net(bits_in[0]) for input_pin, bits_in in instance.connections.items() if bits_in}
            text = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: pins.get(match.group(), match.group()), expression)
            body.append(f"  assign {net(bits[0])} = {text};")
    for port, bit in outputs.items():
        body.append(f"  assign {port} = {net(bit)};")
    used = {}
    for root in list(roots):
        key = design.leaf(root)
        if key is not None and key[0] != "const":
            used[root] = key_name("leaf_", key)
    for root, port in used.items():
        body.append(f"  assign {roots[root]} = {port};")
    declarations = [f"  input {port};" for port in sorted(leaves)] + [f"  output {port};" for port in outputs]
    declarations += [f"  wire {wire};" for wire in roots.values()]
    ports = sorted(leaves) + list(outputs)
    return [f"module {name} ({', '.join(ports)});"] + declarations + body + ["endmodule", ""], set(used.values())


def unproven(gold_design, gold_outputs, gate_design, gate_outputs, path):
    """Names of the outputs that Yosys cannot prove equal in both designs."""
    leaves = set()
    for attempt in range(2):
        gold, gold_leaves = cut_module(gold_design, "gold", "g", leaves, gold_outputs)
        gate, gate_leaves = cut_module(gate_design, "gate", "t", leaves, gate_outputs)
        if gold_leaves | gate_leaves <= leaves:
            break
        leaves |= gold_leaves | gate_leaves
    with open(path + ".v", "w") as handle:
        handle.write("\n".join(gold + gate))
    script = f"read_verilog {path}.v; equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_status"
    with open(path + ".log", "w") as handle:
        subprocess.run(["yosys", "-q", "-l", path + ".yosys.log", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    try:
        with open(path + ".yosys.log") as handle:
            text = handle.read()
    except OSError:
        raise NetlistError(f"yosys wrote no log, see {path}.log")
    match = re.search(r"Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven", text, re.S)
    if match is None:
        raise NetlistError(f"yosys gave no equivalence status, see {path}.log")
    if int(match.group(1)) != len(gold_outputs):
        raise NetlistError(f"yosys compared {match.group(1)} points of {len(gold_outputs)}, see {path}.log")
    names = re.findall(r"Unproven \$equiv \S+: \\?(\S+)_gold \\?(\S+)_gate", text)
    if int(match.group(3)) != len(names) or any(name not in gold_outputs for name, other in names):
        raise NetlistError(f"yosys left {match.group(3)} points unproven, and {len(names)} of them are named")
    return {name for name, other in names}


def changed_registers(base, patched, folder):
    """Registers whose next state Yosys cannot prove unchanged."""
    registers = sorted(patched.registers)
    names = {key_name("next_", register): register for register in registers}
    base_outputs = {name: base.registers[register].connections["D"][0] for name, register in names.items()}
    patched_outputs = {name: patched.registers[register].connections["D"][0] for name, register in names.items()}
    failed = unproven(base, base_outputs, patched, patched_outputs, os.path.join(folder, "eco_registers"))
    return sorted(names[name] for name in failed)


def kit_cell_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", handle.read()))
    return names


def anchor_rank(instance, library):
    if instance.cell in library.flops:
        return 1
    if BUFFER.match(instance.cell):
        return 3
    return 0 if KIT_CELL.match(instance.cell) else 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="synthesized netlist of the base RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("routed", help="netlist of the routed base database")
    parser.add_argument("output", help="patch as JSON")
    parser.add_argument("--top", default="xbar_top")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--macro-outputs", default="bank_data,scan_out", help="output pins of the hardened blocks")
    arguments = parser.parse_args()

    try:
        library = Library(kit_cell_names([arguments.base, arguments.patched, arguments.routed]))
        macro_outputs = set(arguments.macro_outputs.split(","))
        base = Design(arguments.base, arguments.top, library, macro_outputs)
        patched = Design(arguments.patched, arguments.top, library, macro_outputs)
        routed = Design(arguments.routed, arguments.top, library, macro_outputs)
    except (NetlistError, OSError, ValueError) as error:
        sys.exit(f"error: {error}")

    # registers whose next state changed
    if set(base.registers) != set(patched.registers):
        added = sorted(set(patched.registers) - set(base.registers))
        removed = sorted(set(base.registers) - set(patched.registers))
        sys.exit(f"error: the patch adds registers {added[:5]} or removes {removed[:5]}, which this ECO does not do")
    missing = sorted(set(patched.registers) - set(routed.registers))
    if missing:
        sys.exit(f"error: the routed netlist lacks registers {missing[:5]}")
    try:
        changed = changed_registers(base, patched, os.path.dirname(os.path.abspath(arguments.output)))
        if not changed:
            sys.exit("error: no register's next state differs between the two netlists")

        # routed nets by value, with the kind of cell that drives each
        anchors = {}
        for net, (instance, pin, position) in routed.driver.items():
            value = routed.value(net)
            ones = bin(value).count("1")
            if ones < RARE or PATTERNS - ones < RARE:
                continue
            anchors.setdefault(value, []).append((anchor_rank(instance, library), instance.name.lstrip("\\"), pin, net))
        for candidates in anchors.values():
            candidates.sort()
            del candidates[CANDIDATES:]
    except NetlistError as error:
        sys.exit(f"error: {error}")

    # cone copies
    # Each join that random values propose is proved by Yosys, and a
    # candidate that fails is dropped, so that the copy reaches further back
    # in the next round.
    folder = os.path.dirname(os.path.abspath(arguments.output))
    rejected = set()
    sys.setrecursionlimit(100000)
    for round_number in range(1, 9):
        cells = []
        nets = {}
        joined = {}

        def source(bit, near):
            root = patched.nets.find(bit)
            if root in nets:
                return nets[root]
            candidates = [candidate for candidate in anchors.get(patched.value(root), [])
                          if (root, candidate[3]) not in rejected]
            if candidates:
                joined[root] = candidates
                nets[root] = {"near": near, "candidates": [{"instance": instance, "pin": pin}
                                                           for rank, instance, pin, net in candidates]}
                return nets[root]
            key = patched.leaf(root)
            if key is not None:
                sys.exit(f"error: the patched cone reads {key}, which no proved net of the routed netlist carries")
            instance, pin, position = patched.driver[root]
            # synthesis buffers are left for repair to size
            if instance.cell.startswith("BUF"):
                nets[root] = source(instance.connections["A"][0], near)
                return nets[root]
            name = f"{arguments.prefix}_net_{len(nets)}"
            nets[root] = {"net": name}
            cell = {"name": f"{arguments.prefix}_{len(cells)}", "master": instance.cell, "near": near,
                    "pins": {pin: {"net": name}}}
            cells.append(cell)
            for input_pin in sorted(instance.connections):
                if input_pin in library.outputs[instance.cell]:
                    continue
                cell["pins"][input_pin] = source(instance.connections[input_pin][0], near)
            return nets[root]

        registers = []
        for name in changed:
            register = routed.registers[name].name.lstrip("\\")
            registers.append({"instance": register, "pin": "D",
                              "source": source(patched.registers[name].connections["D"][0], register)})

        pairs = {}
        for root, candidates in joined.items():
            for candidate in candidates:
                pairs[key_name("join_", (root, candidate[3]))] = (root, candidate[3])
        try:
            failed = unproven(patched, {name: pair[0] for name, pair in pairs.items()},
                              routed, {name: pair[1] for name, pair in pairs.items()},
                              os.path.join(folder, f"eco_joins_{round_number}"))
        except NetlistError as error:
            sys.exit(f"error: {error}")
        print(f"round {round_number}: new cells {len(cells)}, joined nets {len(joined)}, "
              f"candidates {len(pairs)}, unproven {len(failed)}")
        if not failed:
            break
        rejected |= {pairs[name] for name in failed}
    else:
        sys.exit("error: joins were still unproven after eight rounds")

    patch = {"changed_registers": registers, "cells": cells}
    with open(arguments.output, "w") as handle:
        json.dump(patch, handle, indent=1)
    masters = {}
    for cell in cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"changed registers {len(registers)}, new cells {len(cells)}, joined nets {len(joined)}")
    print("new cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    for entry in registers:
        print(f"register {entry['instance']}")


if __name__ == "__main__":
    main()
