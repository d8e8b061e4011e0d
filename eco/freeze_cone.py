#!/usr/bin/env python3
"""Changed cones of the patched netlist against a released layout's netlist."""

import argparse
import gzip
import math
import random
import re
import sys
from collections import defaultdict

CELL_PATTERN = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN_PATTERN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT_PATTERN = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
FUNCTION_PATTERN = re.compile(r"^(.*?)x(p?\d+(p\d+)?)(f|DC)?_ASAP7_75t_(R|L|SL)$")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def function_of(master):
    match = FUNCTION_PATTERN.match(master)
    return match.group(1) if match else master


def read_lef_directions(paths):
    directions = {}
    master = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


class Netlist:
    """A flat gate netlist with a driver for each net."""

    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        self.inputs = set()
        self.outputs = set()
        for kind, _, high, low, name in PORT_PATTERN.findall(text):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in CELL_PATTERN.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in directions:
                raise SystemExit(f"freeze-cone: no LEF view of {master} ({name}) in {path}")
            pins = {}
            for pin, net in PIN_PATTERN.findall(body):
                net = clean(net)
                if net:
                    pins[pin] = net
            name = clean(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"freeze-cone: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions


def read_liberty_functions(paths):
    functions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if expression.strip() == "1":
                        expression = "-1"
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Simulation:
    """Random words at the cut points, shared by both netlists by name, and every net's word."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.cut_words = {}

    def cut_word(self, key):
        if key not in self.cut_words:
            self.cut_words[key] = self.random.getrandbits(self.width)
        return self.cut_words[key]

    def of_netlist(self, netlist, is_cut, functions):
        values = {"1'b0": 0, "1'b1": self.mask}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in netlist.driver:
                    values[current] = self.cut_word(("input" if current in netlist.inputs else "undriven", current))
                    stack.pop()
                    continue
                cell, pin = netlist.driver[current]
                master, pins = netlist.cells[cell]
                if is_cut(master):
                    values[current] = self.cut_word(("cell", cell, pin))
                    stack.pop()
                    continue
                if master not in functions or pin not in functions[master]:
                    raise SystemExit(f"freeze-cone: no function for {master}/{pin}")
                inputs = {name: net for name, net in pins.items()
                          if netlist.directions[master].get(name) != "OUTPUT"}
                pending = [net for net in inputs.values() if net not in values]
                if pending:
                    stack.extend(pending)
                    continue
                stack.pop()
                words = {name: values[net] for name, net in inputs.items()}
                values[current] = eval(functions[master][pin], {}, words) & self.mask

        for net in list(netlist.driver) + list(netlist.loads):
            visit(net)
        return values


def cone_words(netlist, net, is_cut, functions, cut_word, mask):
    """The word of one net, from the words of the cut points of its cone alone."""
    values = {"1'b0": 0, "1'b1": mask}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        if current not in netlist.driver:
            values[current] = cut_word(("input" if current in netlist.inputs else "undriven", current))
            stack.pop()
            continue
        cell, pin = netlist.driver[current]
        master, pins = netlist.cells[cell]
        if is_cut(master):
            values[current] = cut_word(("cell", cell, pin))
            stack.pop()
            continue
        inputs = {name: net for name, net in pins.items() if netlist.directions[master].get(name) != "OUTPUT"}
        pending = [net for net in inputs.values() if net not in values]
        if pending:
            stack.extend(pending)
            continue
        stack.pop()
        values[current] = eval(functions[master][pin], {}, {name: values[net] for name, net in inputs.items()}) & mask
    return values[net]


def cone_support(netlist, net, is_cut):
    """The cut points that a net's cone reads."""
    support = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current in ("1'b0", "1'b1"):
            continue
        seen.add(current)
        if current not in netlist.driver:
            support.add(("input" if current in netlist.inputs else "undriven", current))
            continue
        cell, pin = netlist.driver[current]
        master, pins = netlist.cells[cell]
        if is_cut(master):
            support.add(("cell", cell, pin))
            continue
        stack.extend(net for name, net in pins.items() if netlist.directions[master].get(name) != "OUTPUT")
    return support


class Prover:
    """Compares a net of the patched netlist with a released net, over every input of their cones where
    they have few, else over random words of three densities."""

    def __init__(self, reference, released, is_cut, functions, exhaustive_inputs, patterns, seed):
        self.reference = reference
        self.released = released
        self.is_cut = is_cut
        self.functions = functions
        self.exhaustive_inputs = exhaustive_inputs
        self.patterns = patterns
        self.random = random.Random(seed + 1)
        self.supports = {}
        self.exhaustive = 0
        self.sampled = 0

    def support(self, netlist, net):
        key = (id(netlist), net)
        if key not in self.supports:
            self.supports[key] = cone_support(netlist, net, self.is_cut)
        return self.supports[key]

    def rounds(self, inputs):
        """Words for the inputs: every combination where they are few, else random words of three densities."""
        if len(inputs) <= self.exhaustive_inputs:
            width = 1 << len(inputs)
            mask = (1 << width) - 1
            words = {}
            for index, key in enumerate(inputs):
                period = 1 << (index + 1)
                block = ((1 << (period // 2)) - 1) << (period // 2)
                words[key] = block * (mask // ((1 << period) - 1))
            self.exhaustive += 1
            return [(words, mask)]
        mask = (1 << self.patterns) - 1
        draw = self.random.getrandbits
        rounds = []
        for density in ("sparse", "even", "dense"):
            words = {}
            for key in inputs:
                if density == "sparse":
                    words[key] = draw(self.patterns) & draw(self.patterns) & draw(self.patterns)
                elif density == "dense":
                    words[key] = draw(self.patterns) | draw(self.patterns) | draw(self.patterns)
                else:
                    words[key] = draw(self.patterns)
            rounds.append((words, mask))
        self.sampled += 1
        return rounds

    def equal(self, reference_net, released_net, held=None):
        held = held or {}
        inputs = sorted((self.support(self.reference, reference_net) | self.support(self.released, released_net))
                        - set(held))
        for words, mask in self.rounds(inputs):
            def reference_word(key):
                return held[key] & mask if key in held else words[key]

            if cone_words(self.reference, reference_net, self.is_cut, self.functions, reference_word, mask) != \
                    cone_words(self.released, released_net, self.is_cut, self.functions, words.__getitem__, mask):
                return False
        return True

    def implies(self, reference_net, key):
        """Whether the net's function with the register's inverted output at 0 implies it at 1."""
        inputs = sorted(self.support(self.reference, reference_net) - {key})
        for words, mask in self.rounds(inputs):
            held = [cone_words(self.reference, reference_net, self.is_cut, self.functions,
                               lambda name, value=value: value & mask if name == key else words[name], mask)
                    for value in (0, -1)]
            if held[0] & ~held[1] & mask:
                return False
        return True


def read_places(def_path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    places[clean(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="netlist of the patched copy")
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the released layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns at the cut points")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exhaustive-inputs", type=int, default=20,
                        help="largest count of cone inputs over which two nets are compared exhaustively")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_L", help="gate that holds a pin low")
    parser.add_argument("--select-cell", default="OA21x2_ASAP7_75t_L", help="gate that keeps a pin or holds it")
    parser.add_argument("--scope", required=True, help="instance prefix of the changed module")
    parser.add_argument("--prefix", default="eco_freeze_", help="name prefix of the added gates and nets")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    print(f"freeze-cone: reading {args.reference}")
    reference = Netlist(args.reference, directions)
    print(f"freeze-cone: reading {args.released}")
    released = Netlist(args.released, directions)

    # Cut the logic at registers, clock gates and macros
    def is_cut(master):
        function = function_of(master)
        return function.startswith(("DFF", "SDF", "ICG")) or not FUNCTION_PATTERN.match(master)

    functions = read_liberty_functions(args.liberty)
    simulation = Simulation(args.patterns, args.seed)
    released_values = simulation.of_netlist(released, is_cut, functions)
    reference_values = simulation.of_netlist(reference, is_cut, functions)
    released_by_value = defaultdict(list)
    for net, value in released_values.items():
        if net in released.driver or net in released.inputs:
            released_by_value[value].append(net)

    # Find the registers that only the patched netlist has
    new_registers = sorted(name for name, (master, _) in reference.cells.items()
                           if is_cut(master) and name not in released.cells and FUNCTION_PATTERN.match(master))
    for name in new_registers:
        if not name.startswith(args.scope):
            raise SystemExit(f"freeze-cone: new register {name} lies outside {args.scope}")

    # Mark the nets that the new registers reach through logic
    # No released net can stand for them, even where the random words happen to agree.
    fresh = set()
    queue = [net for name in new_registers for pin, net in reference.cells[name][1].items()
             if directions[reference.cells[name][0]].get(pin) == "OUTPUT"]
    while queue:
        net = queue.pop()
        if net in fresh:
            continue
        fresh.add(net)
        for cell, _ in reference.loads.get(net, []):
            master, pins = reference.cells[cell]
            if is_cut(master):
                continue
            queue.extend(net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT")

    # Compare every input pin of a cut cell in the changed module
    changed_pins = []
    for name, (master, pins) in sorted(reference.cells.items()):
        if not name.startswith(args.scope) or not is_cut(master) or name in new_registers:
            continue
        released_pins = released.cells[name][1]
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "OUTPUT":
                continue
            if pin not in released_pins:
                raise SystemExit(f"freeze-cone: {name}/{pin} is missing in the released netlist")
            if net in fresh or reference_values[net] != released_values[released_pins[pin]]:
                changed_pins.append((name, pin))
    print(f"freeze-cone: {len(new_registers)} new registers, {len(changed_pins)} changed pins in {args.scope}")

    # Walk the cones back to nets that the released layout already has
    # A released net stands for a net of the patched netlist only where their functions are
    # proved equal, over every input of their cones where they have at most EXHAUSTIVE inputs.
    places = read_places(args.def_path)
    prover = Prover(reference, released, is_cut, functions, args.exhaustive_inputs, args.patterns, args.seed)
    added = {}
    new_nets = {}
    joins = {}

    def matching_net(value, near, reference_net, held=None, constant=False):
        candidates = released_by_value.get(value, [])
        if not candidates:
            return None
        ones = bin(value).count("1")
        if not constant and ones in (0, args.patterns):
            return None

        # Take the nearest candidate whose function is proved equal
        def distance(candidate):
            driver = released.driver.get(candidate)
            if not driver or driver[0] not in places or near is None:
                return math.inf
            x, y = places[driver[0]]
            return abs(x - near[0]) + abs(y - near[1])

        for candidate in sorted(sorted(candidates), key=distance):
            if prover.equal(reference_net, candidate, held):
                return candidate
        return None

    def released_net(net, near):
        if net in fresh:
            return None
        if net in ("1'b0", "1'b1"):
            return net
        return matching_net(reference_values[net], near, net)

    def cone_net(net, near):
        if net in new_nets:
            return {"new": new_nets[net]}
        found = released_net(net, near)
        if found is not None:
            joins[net] = found
            return {"existing": found}
        if net not in reference.driver:
            raise SystemExit(f"freeze-cone: net {net} has no driver and no released match")
        cell, pin = reference.driver[net]
        master, pins = reference.cells[cell]
        if is_cut(master) and cell not in new_registers:
            raise SystemExit(f"freeze-cone: {cell} is a register of the patched netlist with no released match")
        new_nets[net] = f"{args.prefix}net_{len(new_nets) + 1}"
        copy_cell(cell, near)
        return {"new": new_nets[net]}

    def copy_cell(cell, near):
        if cell in added:
            return
        master, pins = reference.cells[cell]
        entry = {"name": cell if cell in new_registers else f"{args.prefix}{len(added) + 1}",
                 "reference": cell, "master": master, "pins": {}}
        added[cell] = entry
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "OUTPUT":
                if net not in new_nets:
                    new_nets[net] = f"{args.prefix}net_{len(new_nets) + 1}"
                entry["pins"][pin] = {"new": new_nets[net]}
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) != "OUTPUT":
                entry["pins"][pin] = cone_net(net, near)

    # Count the cells of the patched netlist that the change makes: the new register, the logic
    # that it reaches, and the cone of its inputs down to nets that the released layout has
    cone = set(new_registers)
    cone.update(reference.driver[net][0] for net in fresh
                if net in reference.driver and not is_cut(reference.cells[reference.driver[net][0]][0]))
    queue = [net for name in new_registers for pin, net in reference.cells[name][1].items()
             if directions[reference.cells[name][0]].get(pin) != "OUTPUT"]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net not in reference.driver or released_net(net, None) is not None:
            continue
        seen.add(net)
        cell = reference.driver[net][0]
        master, pins = reference.cells[cell]
        if cell in cone or is_cut(master):
            continue
        cone.add(cell)
        queue.extend(net for pin, net in pins.items() if directions[master].get(pin) != "OUTPUT")
    print(f"freeze-cone: {len(cone)} cells of the patched netlist make the change")

    # Words of the patched netlist with the new register held at 0 and at 1
    # A changed pin whose two words both stand in the released layout needs no copy of its
    # cone: one gate picks between them, on the register's inverted output.
    if len(new_registers) != 1:
        raise SystemExit(f"freeze-cone: the patch takes one new register, not {len(new_registers)}")
    register = new_registers[0]
    register_output = reference.cells[register][1]["QN"]
    cofactors = []
    for inverted_word in (simulation.mask, 0):
        held = Simulation(args.patterns, args.seed)
        held.cut_words = dict(simulation.cut_words)
        held.cut_words[("cell", register, "QN")] = inverted_word
        cofactors.append(held.of_netlist(reference, is_cut, functions))

    register_key = ("cell", register, "QN")

    def patch_pin(name, pin):
        net = reference.cells[name][1][pin]
        near = places.get(name)
        kept_net = released.cells[name][1][pin]
        if not prover.equal(net, kept_net, {register_key: -1}):
            return None
        high = cofactors[1][net]
        if high == 0 and prover.equal(net, "1'b0", {register_key: 0}):
            master, pins = args.and_cell, {"A": {"existing": kept_net}}
        else:
            frozen_net = matching_net(high, near, net, {register_key: 0})
            if frozen_net is None or not prover.implies(net, register_key):
                return None
            master, pins = args.select_cell, {"A2": {"existing": frozen_net}, "B": {"existing": kept_net}}
        pins["A1" if master == args.select_cell else "B"] = {"new": new_nets[register_output]}
        output = f"{args.prefix}net_{len(new_nets) + 1}"
        new_nets[("patch", name, pin)] = output
        pins["Y"] = {"new": output}
        entry = {"name": f"{args.prefix}{len(added) + 1}", "reference": f"{name}/{pin}", "master": master,
                 "pins": pins}
        added[("patch", name, pin)] = entry
        return {"new": output}

    # Add the new register first, so that a patch gate can read its output
    near = None
    for pin, net in reference.cells[register][1].items():
        for load_cell, _ in reference.loads.get(net, []):
            if load_cell in places:
                near = places[load_cell]
                break
    copy_cell(register, near)

    # Patch each changed pin by one gate where its words allow, else copy its cone
    rewires = []
    patched = []
    for name, pin in changed_pins:
        found = patch_pin(name, pin)
        if found is None:
            net = reference.cells[name][1][pin]
            found = cone_net(net, places.get(name))
        else:
            patched.append((name, pin))
        rewires.append({"instance": name, "pin": pin, "net": found})
    for name in new_registers:
        master, pins = reference.cells[name]
        near = None
        for pin, net in pins.items():
            for load_cell, _ in reference.loads.get(net, []):
                if load_cell in places:
                    near = places[load_cell]
                    break
        copy_cell(name, near)

    # Connect the loads of the new registers' outputs that the released layout has
    for name in new_registers:
        master, pins = reference.cells[name]
        for pin, net in pins.items():
            if directions[master].get(pin) != "OUTPUT":
                continue
            for load_cell, load_pin in reference.loads.get(net, []):
                if load_cell in added or not is_cut(reference.cells[load_cell][0]):
                    continue
                if (load_cell, load_pin) not in changed_pins:
                    raise SystemExit(f"freeze-cone: {load_cell}/{load_pin} reads {name} but its pin is unchanged")

    # Write one Tcl list a line, each name in braces
    def reference_text(net):
        kind, name = next(iter(net.items()))
        return f"{{{kind}}} {{{name}}}"

    cells = sorted(added.values(), key=lambda entry: entry["name"])
    with open(args.output, "w") as handle:
        for entry in cells:
            pins = " ".join(f"{{{pin}}} {{{reference_text(net)}}}" for pin, net in sorted(entry["pins"].items()))
            handle.write(f"cell {{{entry['name']}}} {{{entry['master']}}} {{{pins}}}\n")
        for rewire in rewires:
            handle.write(f"rewire {{{rewire['instance']}}} {{{rewire['pin']}}} {{{reference_text(rewire['net'])}}}\n")
        for name in new_registers:
            handle.write(f"register {{{name}}}\n")

    # Report the cone
    with open(args.report, "w") as handle:
        handle.write(f"changed_cone_cells {len(cone)}\n")
        handle.write(f"cells_to_add {len(cells)}\n")
        handle.write(f"pins_patched_by_one_gate {len(patched)}\n")
        handle.write(f"proofs_exhaustive {prover.exhaustive}\n")
        handle.write(f"proofs_sampled {prover.sampled}\n")
        handle.write(f"new_registers {' '.join(new_registers)}\n")
        handle.write(f"changed_pins {len(changed_pins)}\n")
        for name, pin in changed_pins:
            handle.write(f"changed_pin {name}/{pin}\n")
        for entry in cells:
            pins = " ".join(f"{pin}={list(net.values())[0]}" for pin, net in sorted(entry["pins"].items()))
            handle.write(f"cell {entry['name']} {entry['master']} from {entry['reference']} {pins}\n")
        for net, found in sorted(joins.items()):
            handle.write(f"join {net} -> {found}\n")
    print(f"freeze-cone: {len(cells)} cells to add, {len(patched)} pins patched by one gate, {len(rewires)} pins rewired, "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
