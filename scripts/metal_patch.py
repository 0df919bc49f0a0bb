#!/usr/bin/env python3
"""Metal-only patch of a routed netlist, on its unused spare cells.

The registers whose next state changed are found by proof, as for the
counter change. Each one gets a single AO22 spare on one input pin of the
logic that feeds its D pin and nothing else (or on the D pin itself). The
spare takes the pin's old net and nets that the routed netlist already has:

    and      pin = old & n          (B1 and B2 stay tied low)
    or       pin = old | n
    or_and   pin = old | (n1 & n2)

Random values of the leaves propose pins and nets, and Yosys proves the
patched netlist's next state equal to that of the patched synthesis before a
form is taken. Of the proposals, the one with the most setup slack left after
the spare's delay is tried first, and the spare is the nearest unused one to
the cells that it serves.
"""

import argparse
import json
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))

import eco_patch  # noqa: E402
from eco_patch import KIT_CELL, MASK, PATTERNS, TIE, Design, Library, kit_cell_names  # noqa: E402
from nearest_spare import nearest  # noqa: E402
from netlist import NetlistError  # noqa: E402
from spare_def import SpareError, read_level  # noqa: E402

SPARE_FUNCTION = "mux2"
SPARE_CELL = "AO22x1_ASAP7_75t_R"
FORMS = ("and", "or", "or_and")
# delay of the spare at the slow corner with a short wire, and of its wires
SPARE_DELAY_PS = 55.0
WIRE_PS_PER_UM = 0.5
# proposals offered for proof, best first
TRIES = 12
# nets that cover a pin's change, of which pairs are tried
PAIR_NETS = 300
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")

eco_patch_plain = eco_patch.leaf_value


class PatchError(Exception):
    pass


def plain_name(name):
    return name.lstrip("\\").rstrip().replace("\\", "")


def biased_values(biases):
    """Leaf values with some register outputs held mostly at one value."""
    def value(key):
        if key[0] == "register":
            for names, level, share in biases:
                if key[1] in names:
                    generator = random.Random(repr(("bias",) + key))
                    word = sum(1 << bit for bit in range(PATTERNS) if generator.random() < share)
                    word = word if level == 1 else MASK ^ word
                    return MASK ^ word if key[2] == "QN" else word
        return eco_patch_plain(key)
    return value


def parse_bias(text):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]=([01]):(0?\.\d+)", text)
    if match is None:
        raise PatchError(f"--bias {text} is not REGISTER[MSB:LSB]=VALUE:SHARE")
    low, high = sorted((int(match[2]), int(match[3])))
    names = {f"{match[1]}[{bit}]" for bit in range(low, high + 1)}
    return names, int(match[4]), float(match[5])


def read_places(path):
    """Instance origins in um, from the DEF's COMPONENTS section."""
    places = {}
    scale = None
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = COMPONENT.match(line)
                if match:
                    places[plain_name(match[1])] = (int(match[3]) / scale, int(match[4]) / scale)
    if scale is None or not places:
        raise PatchError(f"{path} has no units or no placed component")
    return places


def read_timing(path):
    """Setup slack and late arrival of each pin, in ps."""
    timing = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3:
                raise PatchError(f"{path}:{number}: unread line {line.strip()}")
            try:
                slack, arrival = float(words[1]), float(words[2])
            except ValueError:
                raise PatchError(f"{path}:{number}: unread figures {line.strip()}")
            timing[plain_name(words[0])] = (slack, arrival)
    if not timing:
        raise PatchError(f"{path} holds no pin")
    return timing


class Search:
    """Values of the routed and patched netlists under each set of leaf values."""

    def __init__(self, routed_path, patched_path, library, macro_outputs, stimuli):
        self.library = library
        self.sets = []
        for stimulus in stimuli:
            routed = Design(routed_path, "xbar_top", library, macro_outputs)
            patched = Design(patched_path, "xbar_top", library, macro_outputs)
            self.sets.append((stimulus, routed, patched))
        self.routed = self.sets[0][1]
        self.loads = {}
        for instance in self.routed.module.instances:
            outputs = library.outputs.get(instance.cell, set())
            for pin, bits in instance.connections.items():
                if pin not in outputs and bits:
                    self.loads.setdefault(self.routed.nets.find(bits[0]), []).append((instance, pin))

    def value(self, index, side, net):
        # Design reads the module's leaf_value when it first meets a leaf.
        stimulus, routed, patched = self.sets[index]
        eco_patch.leaf_value = stimulus
        try:
            return (routed if side == "routed" else patched).value(net)
        finally:
            eco_patch.leaf_value = eco_patch_plain

    def output(self, index, instance, override):
        """Value of a cell's output with one input pin's value overridden."""
        pins = {}
        for pin, bits in instance.connections.items():
            if pin in self.library.outputs[instance.cell] or not bits:
                continue
            pins[pin] = override[1] if pin == override[0] else self.value(index, "routed", self.routed.nets.find(bits[0]))
        outputs = [pin for pin in self.library.outputs[instance.cell] if instance.connections.get(pin)]
        return self.library.functions[(instance.cell, outputs[0])](pins)

    def points(self, register):
        """Input pins of the logic that feeds only this register's D pin, and D itself.

        Each entry is the pin and the chain of cells from it to D."""
        routed = self.routed
        flop = routed.registers[register]
        found = [((flop, "D"), [])]
        stack = [(routed.nets.find(flop.connections["D"][0]), [])]
        while stack:
            net, chain = stack.pop()
            if net not in routed.driver:
                continue
            instance, pin, position = routed.driver[net]
            if not KIT_CELL.match(instance.cell) or instance.cell in self.library.flops or TIE.match(instance.cell):
                continue
            if plain_name(instance.name).startswith("spare_"):
                continue
            outputs = [name for name in self.library.outputs[instance.cell] if instance.connections.get(name)]
            if len(outputs) != 1:
                continue
            for input_pin, bits in sorted(instance.connections.items()):
                if input_pin in self.library.outputs[instance.cell] or not bits:
                    continue
                found.append(((instance, input_pin), [instance] + chain))
                input_net = routed.nets.find(bits[0])
                if len(self.loads.get(input_net, [])) == 1:
                    stack.append((input_net, [instance] + chain))
        return found

    def forced(self, index, point, chain, value):
        """The register's next state with the point's pin held at a value."""
        (instance, pin) = point
        if not chain:
            return value
        current = self.output(index, chain[0], (pin, value))
        for child, parent in zip(chain, chain[1:]):
            child_net = self.routed.nets.find(child.connections[
                [name for name in self.library.outputs[child.cell] if child.connections.get(name)][0]][0])
            parent_pin = [name for name, bits in parent.connections.items()
                          if bits and self.routed.nets.find(bits[0]) == child_net][0]
            current = self.output(index, parent, (parent_pin, current))
        return current


def propose(search, register, places, timing):
    """Proposed (score, distance, point, old net, form, nets), best first."""
    routed = search.routed
    patched = search.sets[0][2]
    count = len(search.sets)
    new_net = patched.nets.find(patched.registers[register].connections["D"][0])
    new = [search.value(index, "patched", new_net) for index in range(count)]
    flop = routed.registers[register]
    old = [search.value(index, "routed", routed.nets.find(flop.connections["D"][0])) for index in range(count)]
    if all(o == n for o, n in zip(old, new)):
        raise PatchError(f"{register}: no set of values shows the change, give a --bias that reaches it")

    nets = []
    for net, (instance, pin, position) in routed.driver.items():
        if plain_name(instance.name).startswith("spare_") or not KIT_CELL.match(instance.cell):
            continue
        values = [search.value(index, "routed", net) for index in range(count)]
        if any(value in (0, MASK) for value in values):
            continue
        nets.append((net, instance, pin, values))

    def pin_timing(instance, pin):
        name = f"{plain_name(instance.name)}/{pin}"
        if name not in timing:
            raise PatchError(f"the timing file has no pin {name}")
        return timing[name]

    def place(instance):
        key = plain_name(instance.name)
        if key not in places:
            raise PatchError(f"{key} is not placed")
        return places[key]

    found = []
    for point, chain in search.points(register):
        instance, pin = point
        point_net = routed.nets.find(instance.connections[pin][0])
        low = [search.forced(index, point, chain, 0) for index in range(count)]
        high = [search.forced(index, point, chain, MASK) for index in range(count)]
        care = [l ^ h for l, h in zip(low, high)]
        # outside the care set the pin cannot change the next state
        if any((l ^ n) & (MASK ^ c) for l, n, c in zip(low, new, care)):
            continue
        wanted = [(MASK ^ (n ^ h)) & c for n, h, c in zip(new, high, care)]
        current = [search.value(index, "routed", point_net) for index in range(count)]
        if all((cur & c) == w for cur, c, w in zip(current, care, wanted)):
            continue

        slack, arrival = pin_timing(instance, pin)
        required = arrival + slack
        x, y = place(instance)

        def score(net_entries):
            worst = slack - SPARE_DELAY_PS
            distance = 0.0
            for net, driver, driver_pin, values in net_entries:
                driver_slack, driver_arrival = pin_timing(driver, driver_pin)
                dx, dy = place(driver)
                length = abs(dx - x) + abs(dy - y)
                distance += length
                worst = min(worst, required - driver_arrival - SPARE_DELAY_PS - WIRE_PS_PER_UM * length)
            return worst, distance

        candidates = []
        for form in FORMS:
            if form in ("and", "or"):
                for entry in nets:
                    values = entry[3]
                    if entry[0] == point_net:
                        continue
                    if form == "and":
                        fits = all(((cur & v) & c) == w for cur, v, c, w in zip(current, values, care, wanted))
                    else:
                        fits = all(((cur | v) & c) == w for cur, v, c, w in zip(current, values, care, wanted))
                    if fits:
                        candidates.append((form, [entry]))
            else:
                lower = [w & (MASK ^ cur) for w, cur in zip(wanted, current)]
                covering = [entry for entry in nets if entry[0] != point_net
                            and all(lo & (MASK ^ v) == 0 for lo, v in zip(lower, entry[3]))]
                covering.sort(key=lambda entry: -score([entry])[0])
                covering = covering[:PAIR_NETS]
                for first_index, first in enumerate(covering):
                    for second in covering[first_index + 1:]:
                        if all(((cur | (a & b)) & c) == w for cur, a, b, c, w
                               in zip(current, first[3], second[3], care, wanted)):
                            candidates.append((form, [first, second]))
        for form, entries in candidates:
            worst, distance = score(entries)
            found.append((worst, distance, point, point_net, form, [entry[0] for entry in entries]))
    found.sort(key=lambda entry: (-entry[0], entry[1]))
    return found[:TRIES]


def pin_nets(form, old_net, nets):
    if form == "and":
        return {"A1": old_net, "A2": nets[0]}
    if form == "or":
        return {"A1": old_net, "A2": old_net, "B1": nets[0], "B2": nets[0]}
    return {"A1": old_net, "A2": old_net, "B1": nets[0], "B2": nets[1]}


def escaped(name):
    return name + " " if name.startswith("\\") else name


def prove(routed_path, library, macro_outputs, patched, entries, folder):
    """Registers whose next state the patched routed netlist does not reach."""
    with open(routed_path) as handle:
        text = handle.read()
    start = text.index("module xbar_top")
    end = text.index("endmodule", start)
    body = text[:end]
    lines = []
    for index, entry in enumerate(entries):
        output = f"metal_proof_{index}"
        # the point's pin moves from its old net to the spare's output
        name = entry["instance"].name
        match = re.search(r"\s" + re.escape(name) + r"\s*\(", body)
        if match is None:
            raise PatchError(f"no instance {name} in {routed_path}")
        close = body.index(");", match.end())
        statement = body[match.end():close]
        pin_text = re.compile(r"\." + re.escape(entry["point"][1]) + r"\s*\(\s*" + re.escape(escaped(entry["old_net"]).strip())
                              + r"\s*\)")
        if len(pin_text.findall(statement)) != 1:
            raise PatchError(f"{name}/{entry['point'][1]} is not on {entry['old_net']} in {routed_path}")
        statement = pin_text.sub(f".{entry['point'][1]}({output})", statement)
        body = body[:match.end()] + statement + body[close:]
        pins = dict(entry["pins"])
        for pin in ("A1", "A2", "B1", "B2"):
            pins.setdefault(pin, "1'b0")
        connections = ", ".join(f".{pin}({escaped(net)})" for pin, net in sorted(pins.items()))
        lines.append(f" wire {output};")
        lines.append(f" {SPARE_CELL} metal_proof_cell_{index} ({connections}, .Y({output}));")
    path = os.path.join(folder, "metal_proof.v")
    with open(path, "w") as handle:
        handle.write(body + "\n".join(lines) + "\nendmodule" + text[end + len("endmodule"):])
    proof = Design(path, "xbar_top", library, macro_outputs)
    gold = {f"point_{index}": patched.registers[entry["register"]].connections["D"][0] for index, entry in enumerate(entries)}
    gate = {f"point_{index}": proof.registers[entry["register"]].connections["D"][0] for index, entry in enumerate(entries)}
    failed = eco_patch.unproven(patched, gold, proof, gate, os.path.join(folder, "metal_proof"))
    return {entries[int(name.split("_")[1])]["register"] for name in failed}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="synthesized netlist of the base RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("routed", help="netlist of the routed level with spares")
    parser.add_argument("routed_def", help="DEF of the routed level with spares")
    parser.add_argument("timing", help="setup slack and late arrival of each pin of the routed level")
    parser.add_argument("output", help="patch as JSON")
    parser.add_argument("--bias", action="append", default=[],
                        help="REGISTER[MSB:LSB]=VALUE:SHARE, register bits held at VALUE in SHARE of the patterns")
    parser.add_argument("--macro-outputs", default="bank_data,scan_out", help="output pins of the hardened blocks")
    options = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(options.output))
    macro_outputs = set(options.macro_outputs.split(","))

    biases = [parse_bias(text) for text in options.bias]
    timing = read_timing(options.timing)
    library = Library(kit_cell_names([options.base, options.patched, options.routed]))
    base = Design(options.base, "xbar_top", library, macro_outputs)
    patched = Design(options.patched, "xbar_top", library, macro_outputs)
    if set(base.registers) != set(patched.registers):
        raise PatchError("the patched RTL adds or removes registers, which a metal change cannot")
    changed = eco_patch.changed_registers(base, patched, folder)
    if not changed:
        raise PatchError("no register's next state differs between the two netlists")
    print(f"changed registers {len(changed)}: {' '.join(changed)}")

    stimuli = [eco_patch_plain] + ([biased_values(biases)] if biases else [])
    search = Search(options.routed, options.patched, library, macro_outputs, stimuli)
    routed = search.routed
    places = read_places(options.routed_def)
    level = read_level(options.routed_def)

    def place(instance):
        key = plain_name(instance.name)
        if key not in places:
            raise PatchError(f"{key} is not placed in {options.routed_def}")
        return places[key]

    # forms, proved one register at a time, best slack first
    entries = []
    for register in changed:
        found = propose(search, register, places, timing)
        if not found:
            raise PatchError(f"{register}: no form of one AO22 spare reaches the new next state")
        for worst, distance, point, point_net, form, nets in found:
            entry = {"register": register, "form": form, "pins": pin_nets(form, point_net, nets), "old_net": point_net,
                     "point": (plain_name(point[0].name), point[1]), "instance": point[0], "slack_ps": worst}
            if not prove(options.routed, library, macro_outputs, patched, [entry], folder):
                break
            print(f"{register}: {form} at {entry['point'][0]}/{point[1]} on {' '.join(nets)} not proved")
        else:
            raise PatchError(f"{register}: none of {len(found)} proposed forms was proved")
        entries.append(entry)
        print(f"{register}: {form} at {entry['point'][0]}/{point[1]} of {point_net} and {' '.join(nets)},"
              f" about {worst:.0f} ps of setup slack left, proved")

    failed = prove(options.routed, library, macro_outputs, patched, entries, folder)
    if failed:
        raise PatchError(f"the patch as a whole is not proved for {' '.join(sorted(failed))}")

    # nearest unused spares to the cells that each one serves
    # A spare's wire is shortest at the median of its cells, and the spares
    # are shared out so that the sum of their distances is least.
    served = []
    for entry in entries:
        cells = [entry["instance"]]
        cells += [routed.driver[routed.nets.find(net)][0] for net in sorted(set(entry["pins"].values()))]
        points = [place(cell) for cell in cells]
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        median = (xs[len(xs) // 2], ys[len(ys) // 2])
        choices = nearest(level, SPARE_FUNCTION, median[0], median[1], len(entries) + 2)
        served.append((cells, points, median, choices))

    def total(choice):
        return sum(abs(spare.x - x) + abs(spare.y - y)
                   for spare, (cells, points, median, choices) in zip(choice, served) for x, y in points)

    combinations = [[]]
    for cells, points, median, choices in served:
        combinations = [chosen + [spare] for chosen in combinations for spare in choices if spare not in chosen]
    best = min(combinations, key=lambda chosen: (total(chosen), [spare.name for spare in chosen]))

    spares = []
    for entry, spare, (cells, points, median, choices) in zip(entries, best, served):
        if spare.cell != SPARE_CELL:
            raise PatchError(f"{spare.name} is a {spare.cell}, not an {SPARE_CELL}")
        distances = {plain_name(cell.name): round(abs(spare.x - x) + abs(spare.y - y), 3)
                     for cell, (x, y) in zip(cells, points)}
        output = f"metal_{re.sub(r'[^A-Za-z0-9]+', '_', entry['register']).strip('_')}"
        spares.append({
            "instance": spare.name, "cell": spare.cell, "function": SPARE_FUNCTION, "cluster": spare.cluster,
            "x_um": spare.x, "y_um": spare.y, "form": entry["form"],
            "inputs": {pin: plain_name(net) for pin, net in entry["pins"].items()},
            "output": {"pin": "Y", "net": output},
            "loads": [{"instance": entry["point"][0], "pin": entry["point"][1], "old_net": plain_name(entry["old_net"])}],
            "serves": entry["register"], "estimated_slack_ps": round(entry["slack_ps"], 1),
            "median_um": [round(median[0], 3), round(median[1], 3)], "distance_um": distances,
        })
        print(f"{spare.name} ({spare.cell}, {spare.cluster}) at ({spare.x:.3f}, {spare.y:.3f}) serves {entry['register']},"
              " distance " + ", ".join(f"{name} {distance:.1f}" for name, distance in distances.items()) + " um")

    # The inputs that join the function leave their group's tie net.
    changed_nets = sorted({plain_name(net) for entry in entries for net in entry["pins"].values()})
    tie_nets = set()
    for spare in spares:
        instance = routed.instances[spare["instance"]]
        ties = {routed.nets.find(instance.connections[pin][0]) for pin in spare["inputs"]}
        if len(ties) != 1 or (routed.leaf(next(iter(ties))) or ("",))[0] != "const":
            raise PatchError(f"the inputs of {spare['instance']} are on {' '.join(sorted(ties))}, not on one tie net")
        spare["tie_net"] = plain_name(next(iter(ties)))
        tie_nets.add(spare["tie_net"])
    new_nets = [spare["output"]["net"] for spare in spares]
    patch = {"design": "xbar_top", "changed_registers": changed, "spares": spares,
             "nets": {"new": new_nets, "changed": changed_nets, "ties": sorted(tie_nets),
                      "rerouted": sorted(new_nets + changed_nets + sorted(tie_nets))}}
    with open(options.output, "w") as handle:
        json.dump(patch, handle, indent=1)
    print(f"spares {len(spares)}, new nets {len(new_nets)}, changed nets {len(changed_nets)}, tie nets {len(tie_nets)}:"
          f" {' '.join(patch['nets']['rerouted'])}")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, SpareError, NetlistError, OSError) as error:
        sys.exit(f"error: {error}")
