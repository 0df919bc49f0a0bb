#!/usr/bin/env python3
"""Scan shift through every chain of a stitched netlist, with Verilator."""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "checks"))

import cell_models  # noqa: E402
from netlist import NetlistError, Nets, read_modules  # noqa: E402

CHAINS_PER_LEVEL = 4
CHAIN_LIMIT = 1200
HOPS = 16
THREADS = 4
REPEATER = re.compile(r"^(BUF|INV|HB)")


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.through = []
        self.length = 0
        self.problem = None

    @property
    def inverted(self):
        return self.inversions % 2


class Level:
    """Chains of one module, from its scan_in ports to its scan_out ports."""

    def __init__(self, module, cells, children):
        self.module = module
        self.cells = cells
        self.children = children
        self.nets = Nets(module)
        self.outputs = {}
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in module.port_bits(port):
                    self.outputs.setdefault(self.nets.find(bit), []).append(bit)
        self.flops = [instance for instance in module.instances
                      if instance.cell in cells and cell_models.is_flop(cells[instance.cell])]

    def is_input(self, instance, pin):
        if instance.cell in self.children:
            return self.children[instance.cell].module.directions.get(pin) == "input"
        return cell_models.pin_directions(self.cells[instance.cell]).get(pin) == "input"

    def targets(self, bit):
        """Scan inputs reached from a bit through buffers and inverters."""
        found = {}
        frontier = [(bit, 0)]
        seen = set()
        for hop in range(HOPS):
            following = []
            for net, inversions in frontier:
                root = self.nets.find(net)
                if root in seen:
                    continue
                seen.add(root)
                for port_bit in self.outputs.get(root, []):
                    if port_bit.startswith("scan_out["):
                        found[("port", port_bit)] = inversions
                for instance, pin, position in self.nets.loads(net):
                    if not self.is_input(instance, pin):
                        continue
                    if instance.cell in self.children:
                        if pin == "scan_in":
                            found[("child", instance.name, position)] = inversions
                    elif pin == "SI" and cell_models.is_flop(self.cells[instance.cell]):
                        found[("flop", instance.name)] = inversions
                    elif REPEATER.match(instance.cell):
                        for output, bits in instance.connections.items():
                            if cell_models.pin_directions(self.cells[instance.cell]).get(output) == "output" and bits:
                                following.append((bits[0], inversions + instance.cell.startswith("INV")))
            frontier = following
        return found

    def trace(self, index):
        chain = Chain(index)
        instances = {instance.name: instance for instance in self.module.instances}
        bit = f"scan_in[{index}]"
        visited = set()
        while True:
            found = self.targets(bit)
            if not found:
                chain.problem = f"no scan input after {plain(bit)}"
                return chain
            if len(found) > 1:
                names = ", ".join(describe(target) for target in sorted(found))
                chain.problem = f"{plain(bit)} reaches several scan inputs ({names})"
                return chain
            (target, inversions), = found.items()
            chain.inversions += inversions
            if target[0] == "port":
                if target[1] != f"scan_out[{index}]":
                    chain.problem = f"ends at {target[1]}"
                return chain
            if target[0] == "flop":
                if target[1] in visited:
                    chain.problem = f"loops at {plain(target[1])}"
                    return chain
                visited.add(target[1])
                instance = instances[target[1]]
                chain.flops.append(instance.name)
                chain.length += 1
                output = "QN" if "QN" in instance.connections else "Q"
                chain.inversions += output == "QN"
                bit = instance.connections[output][0]
                continue
            instance = instances[target[1]]
            child = self.children[instance.cell]
            scan_in_bits = child.module.port_bits("scan_in")
            child_index = int(re.search(r"\[(\d+)\]$", scan_in_bits[target[2]]).group(1))
            inner = child.chains[child_index]
            chain.through.append((instance.name, child_index))
            if inner.problem:
                chain.problem = f"{plain(instance.name)} chain {child_index}: {inner.problem}"
                return chain
            chain.length += inner.length
            chain.inversions += inner.inversions
            position = child.module.port_bits("scan_out").index(f"scan_out[{child_index}]")
            bit = instance.connections["scan_out"][position]

    def trace_all(self):
        if "scan_in" not in self.module.directions or "scan_out" not in self.module.directions:
            raise ChainError(f"{self.module.name} has no scan_in and scan_out ports")
        count = len(self.module.port_bits("scan_in"))
        if len(self.module.port_bits("scan_out")) != count:
            raise ChainError(f"{self.module.name} has unequal scan_in and scan_out widths")
        self.chains = [self.trace(index) for index in range(count)]


def plain(name):
    return name.lstrip("\\")


def describe(target):
    if target[0] == "child":
        return f"{plain(target[1])} scan_in position {target[2]}"
    return plain(target[1])


def scan_exclude(module_name):
    path = os.path.join(ROOT, "flow", module_name, "setup.tcl")
    if not os.path.exists(path):
        raise ChainError(f"no flow settings {path} for the flops kept off the chains")
    with open(path) as handle:
        match = re.search(r"^\s*set\s+scan_exclude\s+\{([^}]*)\}", handle.read(), re.M)
    if match is None:
        raise ChainError(f"{path} sets no scan_exclude")
    return match.group(1).split()


def constant_clock(level, flop):
    """True for a flop whose clock is a constant or a tie cell's output, as a spare's is."""
    bits = flop.connections.get("CLK")
    if not bits:
        return False
    root = level.nets.find(bits[0])
    if root.startswith("1'b"):
        return True
    for instance, pin, position in level.nets.pins.get(root, []):
        cell = level.cells.get(instance.cell)
        if cell is None or cell_models.pin_directions(cell).get(pin) != "output":
            continue
        for kind, arguments, group in cell["groups"]:
            if kind == "pin" and arguments[0] == pin and group["attributes"].get("function", "").strip('"') in ("0", "1"):
                return True
    return False


def structure(level):
    """Problems of one level's own chains and flops."""
    problems = []
    own = [chain for chain in level.chains if not chain.through]
    if len(own) != CHAINS_PER_LEVEL:
        problems.append(f"{level.module.name}: {len(own)} chains of its own, not {CHAINS_PER_LEVEL}")
    for chain in level.chains:
        if chain.through and chain.flops:
            problems.append(f"{level.module.name} chain {chain.index}: {len(chain.flops)} flops of its own "
                            f"besides {plain(chain.through[0][0])}")
        if len(chain.flops) > CHAIN_LIMIT:
            problems.append(f"{level.module.name} chain {chain.index}: {len(chain.flops)} flops, over {CHAIN_LIMIT}")

    patterns = scan_exclude(level.module.name)
    counts = {}
    for chain in level.chains:
        for name in chain.flops:
            counts[name] = counts.get(name, 0) + 1
    excluded = 0
    spares = 0
    missing = []
    for flop in level.flops:
        times = counts.get(flop.name, 0)
        if constant_clock(level, flop):
            spares += 1
            if times:
                problems.append(f"{level.module.name}: {plain(flop.name)} has a constant clock but is on a chain")
        elif any(fnmatch.fnmatchcase(plain(flop.name), pattern) for pattern in patterns):
            excluded += 1
        elif times == 0:
            missing.append(plain(flop.name))
        if times > 1:
            problems.append(f"{level.module.name}: {plain(flop.name)} is on {times} chains")
    if missing:
        problems.append(f"{level.module.name}: {len(missing)} flops on no chain, for example {missing[0]}")
    on_chains = sum(counts.values())
    print(f"{level.module.name}: {len(level.flops)} flops, {on_chains} on chains, "
          f"{excluded} kept off by scan_exclude {' '.join(patterns) or '(none)'}, "
          f"{spares} spares with a constant clock off the chains")
    return problems


def run(command, log, seconds, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise ChainError(f"{command[0]} timed out after {seconds} s, see {log}")
    if result.returncode != 0:
        raise ChainError(f"{command[0]} failed, see {log}")


def simulate(top, netlists, cells, chains, out, options):
    for tool in ("verilator", "make", "g++"):
        if shutil.which(tool) is None:
            raise ChainError(f"{tool} is not on PATH")
    cell_models.write_models(cells, os.path.join(out, "cells.v"))
    with open(os.path.join(out, "chains.hex"), "w") as handle:
        for chain in chains:
            handle.write(f"{chain.length * 2 + chain.inverted:08x}\n")

    # The C++ is built without optimisation and in small files, because the
    # compiler takes most of the time at this size and the run is short.
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "xbar_scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "-CFLAGS", "-O0", "--output-split", "4000", "-Mdir", os.path.join(out, "obj"), "-o", "scan_shift"]
    if top.name == "xbar_top":
        command.append("-DSCAN_TOP")
    command += [os.path.join(ROOT, "checks", "scan_shift", "scan_shift_tb.sv")]
    command += [os.path.abspath(path) for path in netlists] + [os.path.join(out, "cells.v")]
    start = time.time()
    run(command, os.path.join(out, "build.log"), options.build_seconds)
    built = time.time()
    log = os.path.join(out, "shift.log")
    run([os.path.join(out, "obj", "scan_shift"), f"+chains={os.path.join(out, 'chains.hex')}",
         f"+seed={options.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"],
        log, options.run_seconds)
    print(f"built in {built - start:.0f} s, shifted in {time.time() - built:.0f} s")

    results = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"CHAIN (\d+) COMPARED (\d+) MISMATCHES (\d+) FIRST (-?\d+)", line)
            if match:
                results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if len(results) != len(chains):
        raise ChainError(f"the simulation reported {len(results)} of {len(chains)} chains, see {log}")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of the blocks it holds")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-seconds", type=int, default=3600)
    parser.add_argument("--run-seconds", type=int, default=600)
    options = parser.parse_args()

    for path in options.netlists:
        if not os.path.exists(path):
            raise ChainError(f"missing netlist {path}")
    modules = read_modules(options.netlists)
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [module for name, module in modules.items() if name not in used]
    if len(tops) != 1:
        raise ChainError(f"expected one top module, found {', '.join(module.name for module in tops)}")
    top = tops[0]
    if top.name not in ("xbar_top", "xbar_tile"):
        raise ChainError(f"top module {top.name} is neither xbar_top nor xbar_tile")
    unknown = sorted(cell for cell in used if cell not in modules and not cell_models.KIT_CELL.fullmatch(cell))
    if unknown:
        raise ChainError(f"no netlist for {', '.join(unknown)}")
    cells = cell_models.load_cells({cell for cell in used if cell not in modules})

    # chains of the blocks first, then of the level that holds them
    levels = {}
    problems = []
    for name in sorted(modules, key=lambda name: name == top.name):
        children = {cell: levels[cell] for cell in levels}
        level = Level(modules[name], cells, children)
        level.trace_all()
        problems += structure(level)
        levels[name] = level
    chains = levels[top.name].chains

    if top.name == "xbar_top":
        for chain in chains[CHAINS_PER_LEVEL:]:
            lane, expected_index = divmod(chain.index - CHAINS_PER_LEVEL, CHAINS_PER_LEVEL)
            expected = [(f"u_tile{lane}", expected_index)]
            if not chain.problem and [(plain(name), index) for name, index in chain.through] != expected:
                chain.problem = f"does not run through exactly u_tile{lane} chain {expected_index}"

    broken = [chain for chain in chains if chain.problem]
    results = {}
    out = os.path.join(ROOT, "build", "checks", "scan_shift", top.name)
    if not broken:
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        results = simulate(top, options.netlists, cells, chains, out, options)

    failed = bool(problems) or bool(broken)
    for chain in chains:
        where = ""
        if chain.through:
            where = f" via {plain(chain.through[0][0])} chain {chain.through[0][1]}"
        if chain.problem:
            print(f"chain {chain.index}: {chain.length} flops so far{where}, broken: {chain.problem}")
            continue
        if not results:
            print(f"chain {chain.index}: {chain.length} flops{where}, not shifted because a chain is broken")
            continue
        compared, mismatches, first = results[chain.index]
        verdict = "PASS" if mismatches == 0 and compared > chain.length else "FAIL"
        failed |= verdict == "FAIL"
        detail = f", {mismatches} mismatches from cycle {first}" if mismatches else ""
        polarity = "inverting" if chain.inverted else "non-inverting"
        print(f"chain {chain.index}: {chain.length} flops{where}, {polarity}, {compared} bits compared{detail}, {verdict}")
    for problem in problems:
        print(problem)
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, NetlistError, ValueError, OSError) as problem:
        print(f"error: {problem}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
