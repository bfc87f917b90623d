#!/usr/bin/env python3
# ============================================================================
# eco_spare.py : metal-only ECO mapped onto the spare cells
# ============================================================================

import argparse
import itertools
import re
import sys
import zlib
from collections import defaultdict

import numpy

import eco_patch as patch

SUFFIX = "_ASAP7_75t_L"
SPARE_FLOP = "SDFHx1"
SPARE_LOGIC = ("INVx2", "BUFx4", "NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1", "AO22x1", "AND2x2", "OR2x2",
               "AO21x1", "XOR2x2", "XNOR2x2")
# Hold buffers of the set delay the scan input of a used spare flop
SPARE_DELAY = ("HB1xp67", "HB4xp67")
SPARE_SET = set(SPARE_LOGIC) | set(SPARE_DELAY) | {SPARE_FLOP}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([A-Za-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_\d+_\d+_tie_\d+$")
INVERTER = "INVx2"

# A focused vector copies one of the focus vectors, with each bus taken from
# a fresh uniform vector at the first rate and each bit flipped at the second
FRESH_RATE = 1 / 8
FLIP_RATE = 1 / 64
# Vectors of one register's difference that seed the focused vectors
FOCUS_PER_REGISTER = 64


def fail(message):
    raise SystemExit(f"eco_spare: {message}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ============================================================================
# Layout: cell centres, ports and names from the DEF
# ============================================================================


class Layout:
    def __init__(self, def_path, lef_paths):
        self.sizes = {}
        for path in lef_paths:
            macro = None
            for line in open(path):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
        self.centres = {}
        self.masters = {}
        self.ports = {}
        self.instance_names = {}
        self.net_names = {}
        self.read(def_path)

    def read(self, path):
        section = None
        statement = ""
        units = 1000.0
        for line in open(path):
            text = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if match:
                    units = float(match.group(1))
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if text.startswith(name + " "):
                        section = name
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "NETS":
                if text.startswith("- "):
                    name = text.split()[1]
                    self.net_names[plain(name)] = name
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                continue
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", " ".join(words))
            if section == "COMPONENTS":
                name, master = words[1], words[2]
                self.instance_names[plain(name)] = name
                self.masters[plain(name)] = master
                if placed is None:
                    fail(f"component {name} of the DEF has no place")
                width, height = self.sizes.get(master, (0.0, 0.0))
                self.centres[plain(name)] = (int(placed.group(1)) / units + width / 2,
                                             int(placed.group(2)) / units + height / 2)
            elif section == "PINS" and placed:
                net = words[words.index("NET") + 1] if "NET" in words else words[1]
                self.ports[plain(net)] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
        if not self.centres:
            fail(f"{path} has no components")

    def def_instance(self, name):
        if name not in self.instance_names:
            fail(f"instance {name} is not in the DEF")
        return self.instance_names[name]

    def def_net(self, name):
        return self.net_names.get(name, name)


def net_points(netlist, layout, net, skip=()):
    points = []
    driver = netlist.drivers.get(net)
    pins = ([driver] if driver is not None else []) + list(netlist.loads.get(net, []))
    for name, pin in pins:
        if (name, pin) in skip:
            continue
        if name == "port":
            if pin in layout.ports:
                points.append(layout.ports[pin])
        elif name != "assign" and name in layout.centres:
            points.append(layout.centres[name])
    return points


def find_spares(netlist, layout):
    spares = {}
    for name, (cell, pins) in netlist.instances.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(3).startswith("TIE"):
            continue
        if name not in layout.centres:
            fail(f"spare {name} is not placed in the DEF")
        spares[name] = {"cell": cell, "type": cell.replace(SUFFIX, ""), "module": f"{match.group(1)}_{match.group(2)}",
                        "position": layout.centres[name]}
    if not spares:
        fail("the routed netlist has no spare cells (spare_C_R_TYPE_K)")
    return spares


# ============================================================================
# Random vectors focused on the change
# ============================================================================


class FocusedSimulation(patch.Simulation):
    # The uniform vectors are followed by as many near copies of the vectors
    # at the focus positions. A register clear that one uniform vector in
    # 30,000 reaches is then reached in about a third of the second set, and
    # fresh buses vary what the clear meets (a bank event or none). Each
    # further round copies the vectors at its positions of the round before.
    def __init__(self, netlist, library, width, seed, held, focus=()):
        super().__init__(netlist, library, width, seed, held)
        self.focus = [list(positions) for positions in focus if positions]
        if self.focus:
            self.mask = (1 << (2 * width)) - 1

    def source(self, key):
        uniform = super().source(key)
        if not self.focus:
            return uniform
        match = re.match(r"(.*)\[(\d+)\]([^\[]*)$", key)
        group = match.group(1) + match.group(3) if match else key
        uniform_bits = numpy.unpackbits(numpy.frombuffer(uniform.to_bytes(self.width // 8, "little"),
                                                         dtype=numpy.uint8), bitorder="little")
        value = uniform
        for round_number, positions in enumerate(self.focus):
            pattern = numpy.array([(value >> position) & 1 for position in positions], dtype=numpy.uint8)
            bits = numpy.resize(pattern, self.width)
            generator = numpy.random.default_rng([self.seed, zlib.crc32(group.encode()), 13, round_number])
            bits = numpy.where(generator.random(self.width) < FRESH_RATE, uniform_bits, bits)
            generator = numpy.random.default_rng([self.seed, zlib.crc32(key.encode()), 11, round_number])
            bits ^= (generator.random(self.width) < FLIP_RATE).astype(numpy.uint8)
            value = uniform | (int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
                               << self.width)
        return value


def set_bits(value, limit):
    data = numpy.frombuffer(value.to_bytes((value.bit_length() + 7) // 8, "little"), dtype=numpy.uint8)
    return [int(position) for position in numpy.flatnonzero(numpy.unpackbits(data, bitorder="little"))[:limit]]


def focus_positions(library, held, routed, synthesized, vectors, seed, rounds=2):
    # Positions of the vectors at which a register input of the two netlists
    # differs, an equal share for each register
    focus = []
    for _ in range(rounds):
        routed_sim = FocusedSimulation(routed, library, vectors, seed, held, focus)
        synthesized_sim = FocusedSimulation(synthesized, library, vectors, seed, held, focus)
        groups = []
        for name, (cell, pins) in sorted(synthesized.instances.items()):
            if not library[cell]["sequential"] or name not in routed.instances:
                continue
            for pin in patch.register_pins(library, cell):
                if pin in pins and pin in routed.instances[name][1]:
                    difference = synthesized_sim.value(pins[pin]) ^ routed_sim.value(routed.instances[name][1][pin])
                    if difference:
                        groups.append(set_bits(difference, FOCUS_PER_REGISTER))
        positions = []
        for column in itertools.zip_longest(*groups):
            positions += [position for position in column if position is not None and position not in positions]
        if not positions:
            break
        focus.append(positions)
    return focus


def focused_factory(focus):
    def make(netlist, library, width, seed, held):
        return FocusedSimulation(netlist, library, width, seed, held, focus)
    return make


class WithoutTies:
    # Tie nets of the spares carry the constant 0 and must never stand for a
    # net of the patched logic, nor may a net that a rectification changes.
    def __init__(self, netlist, excluded=()):
        self.instances = netlist.instances
        self.drivers = {net: driver for net, driver in netlist.drivers.items()
                        if not TIE_NET.match(net) and net not in excluded}


# ============================================================================
# Logic of the cones as an and-inverter graph
# ============================================================================


class Graph:
    def __init__(self):
        self.fanins = [None]
        self.leaf_nets = [None]
        self.table = {}
        self.leaves = {}

    def leaf(self, net):
        if net not in self.leaves:
            self.fanins.append(None)
            self.leaf_nets.append(net)
            self.leaves[net] = 2 * (len(self.fanins) - 1)
        return self.leaves[net]

    def conjoin(self, first, second):
        first, second = min(first, second), max(first, second)
        if first == 0 or first ^ second == 1:
            return 0
        if first == 1 or first == second:
            return second
        key = (first, second)
        if key not in self.table:
            self.fanins.append(key)
            self.leaf_nets.append(None)
            self.table[key] = 2 * (len(self.fanins) - 1)
        return self.table[key]

    def is_leaf(self, node):
        return self.leaf_nets[node] is not None


class Signal:
    def __init__(self, graph, literal):
        self.graph = graph
        self.literal = literal

    def other(self, value):
        return value.literal if isinstance(value, Signal) else (1 if value else 0)

    def __and__(self, value):
        return Signal(self.graph, self.graph.conjoin(self.literal, self.other(value)))

    def __or__(self, value):
        return Signal(self.graph, self.graph.conjoin(self.literal ^ 1, self.other(value) ^ 1) ^ 1)

    def __xor__(self, value):
        other = Signal(self.graph, self.other(value))
        return (self & Signal(self.graph, other.literal ^ 1)) | (Signal(self.graph, self.literal ^ 1) & other)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def cone_graph(library, new_instances, outputs):
    graph = Graph()
    literals = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}
    functions = {}
    true = Signal(graph, 1)
    for name, cell, connections in new_instances:
        info = library[cell]
        pins = {pin: Signal(graph, literals[net] if net in literals else graph.leaf(net))
                for pin, net in connections.items() if pin in info["inputs"]}
        for pin in info["inputs"]:
            pins.setdefault(pin, Signal(graph, 0))
        for pin, net in connections.items():
            if pin in info["outputs"]:
                if (cell, pin) not in functions:
                    expression = patch.compile_function(info["outputs"][pin], info["inputs"])
                    functions[(cell, pin)] = eval(f"lambda pins, MASK: {expression}")
                literals[net] = functions[(cell, pin)](pins, true).literal
    return graph, {net: literals[net] if net in literals else graph.leaf(net) for net in outputs}


# ============================================================================
# Mapping onto the spare types
# ============================================================================

PROJECTIONS = (0xAAAA, 0xCCCC, 0xF0F0, 0xFF00)
# An existing net of equal signature stands for a node only within 8 um past
# the local radius, so that no spare input reaches across the die for it
FREE_PENALTY = 2.0
# A net read from beyond the local radius costs one spare per this many um
DISTANCE_PER_SPARE = 4.0
RECTIFIED_WEIGHT = 8.0
FULL = 0xFFFF


def spare_matches(library):
    # Truth table over a cut of n leaves -> (type, leaf of each input, input
    # polarities, output polarity)
    matches = defaultdict(list)
    for kind in SPARE_LOGIC:
        if kind in (INVERTER, "BUFx4"):
            continue
        info = library[kind + SUFFIX]
        inputs = info["inputs"]
        output = next(iter(info["outputs"]))
        function = eval(f"lambda pins, MASK: {patch.compile_function(info['outputs'][output], inputs)}")
        count = len(inputs)
        for order in itertools.permutations(range(count)):
            for polarity in range(1 << count):
                pins = {pin: PROJECTIONS[order[index]] ^ (FULL if polarity >> index & 1 else 0)
                        for index, pin in enumerate(inputs)}
                table = function(pins, FULL) & FULL
                matches[(count, table)].append((kind, order, polarity, 0))
                matches[(count, table ^ FULL)].append((kind, order, polarity, 1))
    return matches


def enumerate_cuts(graph, limit=4, keep=24):
    cuts = [None] * len(graph.fanins)
    for node in range(1, len(graph.fanins)):
        if graph.fanins[node] is None:
            cuts[node] = [(node,)]
            continue
        first, second = (literal >> 1 for literal in graph.fanins[node])
        found = {(node,)}
        for left in cuts[first]:
            for right in cuts[second]:
                merged = tuple(sorted(set(left) | set(right)))
                if len(merged) <= limit:
                    found.add(merged)
        cuts[node] = sorted(found, key=len)[:keep]
    return cuts


def cut_table(graph, node, cut):
    values = {leaf: PROJECTIONS[index] for index, leaf in enumerate(cut)}

    def value(current):
        if current not in values:
            first, second = graph.fanins[current]
            values[current] = ((value(first >> 1) ^ (FULL if first & 1 else 0)) &
                               (value(second >> 1) ^ (FULL if second & 1 else 0)))
        return values[current]
    return value(node)


def map_graph(graph, outputs, free, weights, matches, prefix):
    """Cover of the graph by spare types, least weighted cell count first.
    free[node] gives the nets that carry a node (polarity 0 and 1) at no cost."""
    cuts = enumerate_cuts(graph)
    references = defaultdict(int)
    for node in range(1, len(graph.fanins)):
        if graph.fanins[node] is not None:
            for literal in graph.fanins[node]:
                references[literal >> 1] += 1
    for literal in outputs.values():
        references[literal >> 1] += 1

    infinity = float("inf")
    best = {}
    for node in range(1, len(graph.fanins)):
        costs = [(infinity, None), (infinity, None)]
        for polarity in (0, 1):
            if free.get(node, (None, None))[polarity] is not None:
                costs[polarity] = (0.0, ("net", free[node][polarity]))
        if graph.fanins[node] is not None:
            for cut in cuts[node]:
                if cut == (node,):
                    continue
                table = cut_table(graph, node, cut)
                for kind, order, polarity, inverted in matches.get((len(cut), table), []):
                    cost = weights[kind]
                    leaves = []
                    for index, position in enumerate(order):
                        leaf = cut[position]
                        leaf_polarity = polarity >> index & 1
                        cost += best[leaf][leaf_polarity][0] / max(1, references[leaf])
                        leaves.append((leaf, leaf_polarity))
                    if cost < costs[inverted][0]:
                        costs[inverted] = (cost, ("cell", kind, leaves))
        for polarity in (0, 1):
            other = costs[1 - polarity][0] + weights[INVERTER]
            if other < costs[polarity][0] and costs[1 - polarity][1][0] != "inverter":
                costs[polarity] = (other, ("inverter",))
        best[node] = costs

    gates = []
    signals = {}

    def realize(node, polarity):
        key = (node, polarity)
        if key in signals:
            return signals[key]
        cost, choice = best[node][polarity]
        if choice is None:
            if graph.is_leaf(node) and polarity == 0:
                signals[key] = graph.leaf_nets[node]
                return signals[key]
            fail(f"node {node} of the cone has no cover")
        if choice[0] == "net":
            signals[key] = choice[1]
        elif choice[0] == "inverter":
            source = realize(node, 1 - polarity)
            signals[key] = add_gate(INVERTER, [source])
        else:
            _, kind, leaves = choice
            signals[key] = add_gate(kind, [realize(leaf, leaf_polarity) for leaf, leaf_polarity in leaves])
        return signals[key]

    def add_gate(kind, inputs):
        net = f"{prefix}_net_{len(gates) + 1}"
        gates.append({"type": kind, "inputs": inputs, "output": net})
        return net

    nets = {}
    for net, literal in outputs.items():
        if literal in (0, 1):
            fail(f"cone output {net} is a constant, which the spare set cannot drive")
        nets[net] = realize(literal >> 1, literal & 1)
    return gates, nets


def gate_values(library, gates, leaf_values, mask):
    values = dict(leaf_values)
    functions = {}
    for gate in gates:
        info = library[gate["type"] + SUFFIX]
        output = next(iter(info["outputs"]))
        if gate["type"] not in functions:
            expression = patch.compile_function(info["outputs"][output], info["inputs"])
            functions[gate["type"]] = eval(f"lambda pins, MASK: {expression}")
        pins = {pin: values[net] for pin, net in zip(info["inputs"], gate["inputs"])}
        values[gate["output"]] = functions[gate["type"]](pins, mask)
    return values


# ============================================================================
# Rectification at shared control nets
# ============================================================================


class RegisterCones:
    # Combinational cones of the changed registers' D inputs in the routed
    # netlist, evaluated again with chosen gate pins given other values
    def __init__(self, library, routed, simulation, registers):
        self.library = library
        self.routed = routed
        self.simulation = simulation
        self.registers = registers
        self.members = defaultdict(set)
        self.order = []
        placed = set()
        for register in registers:
            stack = [(routed.instances[register][1]["D"], False)]
            while stack:
                net, ready = stack.pop()
                if ready:
                    if net not in placed:
                        placed.add(net)
                        self.order.append(net)
                    continue
                if register in self.members[net]:
                    continue
                self.members[net].add(register)
                driver = routed.drivers.get(net)
                if driver is None or driver[0] in ("port", "assign"):
                    continue
                cell, pins = routed.instances[driver[0]]
                if library[cell]["sequential"]:
                    continue
                stack.append((net, True))
                stack.extend((pins[pin], False) for pin in library[cell]["inputs"] if pin in pins)
        self.gates = {routed.drivers[net][0] for net in self.order}
        self.reach_cache = {}

    def reach(self, name):
        # Registers that a cone gate's output reaches without passing a register
        if name not in self.reach_cache:
            found = set()
            seen = {name}
            work = [name]
            while work:
                current = work.pop()
                cell, pins = self.routed.instances[current]
                for pin, net in pins.items():
                    if pin not in self.library[cell]["outputs"]:
                        continue
                    for load, load_pin in self.routed.loads.get(net, []):
                        if load in ("port", "assign"):
                            found.add(load)
                        elif self.library[self.routed.instances[load][0]]["sequential"]:
                            found.add(load)
                        elif load not in seen:
                            seen.add(load)
                            work.append(load)
            self.reach_cache[name] = found
        return self.reach_cache[name]

    def evaluate(self, substitutes):
        # substitutes: (gate, pin) -> value seen by that pin alone
        values = {}
        mask = self.simulation.mask
        for net in self.order:
            name, pin = self.routed.drivers[net]
            cell, pins = self.routed.instances[name]
            inputs = {}
            for input_pin in self.library[cell]["inputs"]:
                source = pins.get(input_pin)
                if (name, input_pin) in substitutes:
                    inputs[input_pin] = substitutes[(name, input_pin)]
                elif source is None:
                    inputs[input_pin] = 0
                else:
                    inputs[input_pin] = values[source] if source in values else self.simulation.value(source)
            values[net] = self.simulation.function(cell, pin)(inputs, mask)
        return {register: values.get(self.routed.instances[register][1]["D"]) for register in self.registers}


def grow_product(on, off, pool, mask, width=4):
    # A product of pool literals that holds on every vector of the on-set and
    # on none of the off-set, one literal at a time, the literal that removes
    # most of the off-set first
    chosen = []
    product = mask
    candidates = [(literal, value) for literal, value in pool if value & on == on]
    while product & off:
        if len(chosen) == width:
            return None
        literal, value = max(candidates, key=lambda item: ((product & off & ~item[1]).bit_count(), -item[0][3]),
                             default=(None, None))
        if literal is None or product & off & ~value == 0:
            return None
        chosen.append(literal)
        product &= value
    return chosen


def downstream(library, routed, loads):
    # Nets whose function changes where the given gate pins move to a new net
    nets = set()
    work = list({name for name, _ in loads})
    seen = set(work)
    while work:
        name = work.pop()
        cell, pins = routed.instances[name]
        for pin, net in pins.items():
            if pin not in library[cell]["outputs"]:
                continue
            nets.add(net)
            for load, _ in routed.loads.get(net, []):
                if load not in ("port", "assign") and load not in seen and \
                        not library[routed.instances[load][0]]["sequential"]:
                    seen.add(load)
                    work.append(load)
    return nets


def rectify(library, routed, routed_sim, synthesized, synthesized_sim, changed, added):
    """Changed registers whose new inputs come from their old cones with one
    shared control net replaced, for each such net n its loads to move and
    the new function n' = n & !T or n | T, T a product of few literals."""
    mask = routed_sim.mask
    registers = [name for name, pin in changed if pin == "D"]
    targets = {name: synthesized_sim.value(synthesized.instances[name][1]["D"]) for name in registers}
    cones = RegisterCones(library, routed, routed_sim, registers)

    # Literal pool: register outputs of the changed and added registers, and
    # the nets of the changed cones, each in both polarities
    entries = []
    for name in registers:
        for pin in library[routed.instances[name][0]]["outputs"]:
            net = routed.instances[name][1].get(pin)
            if net:
                entries.append(("routed", net, 0, routed_sim.value(net)))
    for name in added:
        cell, pins = synthesized.instances[name]
        for pin in library[cell]["outputs"]:
            if pin in pins:
                entries.append(("synthesized", pins[pin], 0, synthesized_sim.value(pins[pin])))
    for net in cones.order:
        entries.append(("routed", net, 1 + routed_sim.depths.get(net, 0), routed_sim.value(net)))
    pool = [((kind, net, polarity, depth), value ^ (mask if polarity else 0))
            for kind, net, depth, value in entries for polarity in (0, 1)]

    substitutes = {}
    remaining = set(registers)
    fixed = set()
    found = []
    while remaining:
        best = None
        for net in cones.order:
            if len(cones.members[net] & remaining) < 2 or routed.drivers[net][0] in ("port", "assign"):
                continue
            moved = [(name, pin) for name, pin in routed.loads.get(net, [])
                     if name in cones.gates and (name, pin) not in substitutes and cones.reach(name)
                     and cones.reach(name) <= set(registers) - fixed]
            if not moved:
                continue
            reached = set().union(*(cones.reach(name) for name, _ in moved))
            agree = []
            for constant in (0, mask):
                values = cones.evaluate({**substitutes, **{load: constant for load in moved}})
                agree.append({name: ~(values[name] ^ targets[name]) & mask for name in reached})
            repaired = {name for name in reached & remaining if agree[0][name] | agree[1][name] == mask}
            if len(repaired) < 2:
                continue
            good = [mask, mask]
            for index in (0, 1):
                for name in repaired:
                    good[index] &= agree[index][name]
            if good[0] | good[1] != mask:
                continue
            old = routed_sim.value(net)
            need_low, need_high = good[0] & ~good[1], good[1] & ~good[0]
            clear, setting = need_low & old, need_high & ~old & mask
            if clear and setting or not (clear or setting):
                continue
            term = grow_product(clear or setting, need_high if clear else need_low, pool, mask)
            if term is None:
                continue
            lost = reached - repaired
            score = (-len(repaired), len(lost), len(term), len(moved), net)
            if best is None or score < best[0]:
                best = (score, {"net": net, "loads": moved, "registers": sorted(repaired), "lost": sorted(lost),
                                "kind": "and_not" if clear else "or", "term": term})
        if best is None:
            break
        choice = best[1]
        term_value = mask
        for literal, value in pool:
            if literal in choice["term"]:
                term_value &= value
        old = routed_sim.value(choice["net"])
        new = old & ~term_value & mask if choice["kind"] == "and_not" else old | term_value
        substitutes.update({load: new for load in choice["loads"]})
        found.append(choice)
        fixed |= set(choice["registers"])
        altered = downstream(library, routed, choice["loads"])
        pool = [(literal, value) for literal, value in pool if literal[0] != "routed" or literal[1] not in altered]
        remaining -= fixed | set(choice["lost"])
    final = cones.evaluate(substitutes)
    for choice in found:
        for name in choice["registers"]:
            if final[name] != targets[name]:
                fail(f"rectification at {choice['net']} leaves register {name} wrong")
    return found, fixed, cones


# ============================================================================
# Spare assignment
# ============================================================================


class Assignment:
    """Gates and added registers on spares, each at the free spare of its type
    that is nearest to the pins it connects."""

    def __init__(self, routed, layout, spares, items, fixed_loads, weights=None, centre=None, pull=0.0, pinned=None):
        self.pinned = dict(pinned or {})    # name -> spare that the logic gives it
        for name in self.pinned:
            if name not in items:
                fail(f"a placed item {name} is not among the items of the patch")
        self.routed = routed
        self.layout = layout
        self.spares = spares
        self.items = items                  # name -> {"type", "nets"}
        self.fixed_loads = fixed_loads      # new net -> [points]
        self.weights = weights or {}        # name -> weight of its connections
        self.centre = centre                # point that every item is drawn to
        self.pull = pull
        self.members = defaultdict(list)
        for name, item in items.items():
            for net in item["nets"]:
                self.members[net].append(name)
        self.fixed = {}
        for net in self.members:
            points = list(fixed_loads.get(net, []))
            if net in routed.drivers or net in routed.loads:
                points += net_points(routed, layout, net)
            self.fixed[net] = points
        self.position = {}

    def net_cost(self, name, net, point):
        others = [self.position[other] for other in self.members[net] if other != name and other in self.position]
        points = self.fixed[net] + others
        return min((distance(point, other) for other in points), default=0.0)

    def drawn(self, point):
        return distance(point, self.centre) if self.centre else 0.0

    def cost(self, name, point):
        return sum(self.net_cost(name, net, point) for net in self.items[name]["nets"]) + self.pull * self.drawn(point)

    def reach(self, name, point):
        return max((self.net_cost(name, net, point) for net in self.items[name]["nets"]), default=0.0)

    def start(self):
        for name, item in self.items.items():
            points = [point for net in item["nets"] for point in self.fixed[net][:1]]
            if points:
                self.position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        for _ in range(8):
            for name, item in self.items.items():
                points = []
                for net in item["nets"]:
                    others = self.fixed[net] + [self.position[other] for other in self.members[net]
                                                if other != name and other in self.position]
                    if others:
                        here = self.position.get(name, others[0])
                        points.append(min(others, key=lambda point: distance(point, here)))
                if points:
                    self.position[name] = (sorted(p[0] for p in points)[len(points) // 2],
                                           sorted(p[1] for p in points)[len(points) // 2])

    def place(self, sweeps=4):
        self.start()
        by_type = defaultdict(list)
        for name, spare in self.spares.items():
            by_type[spare["type"]].append(name)
        order = sorted(self.items, key=lambda name: (name not in self.pinned, -self.weights.get(name, 1.0),
                                                     -len([n for n in self.items[name]["nets"] if self.fixed[n]]), name))
        best = None
        for _ in range(sweeps):
            used = {}
            for name in order:
                kind = self.items[name]["type"]
                candidates = [spare for spare in by_type[kind] if spare not in used]
                if name in self.pinned:
                    # The logic's reader checked each placed spare's type and that
                    # no spare is placed twice, and placed items go first
                    candidates = [self.pinned[name]]
                elif not candidates:
                    return None, kind
                choice = min(candidates, key=lambda spare: (self.cost(name, self.spares[spare]["position"]), spare))
                used[choice] = name
                self.position[name] = self.spares[choice]["position"]
            total = sum(self.cost(name, self.position[name]) for name in self.items)
            if best is None or total < best[0]:
                best = (total, {name: spare for spare, name in used.items()})
        placement = best[1]
        for name, spare in placement.items():
            self.position[name] = self.spares[spare]["position"]
        self.improve(placement, by_type)
        return placement, None

    def spread(self, names):
        # Squares of the connection lengths, so that one long net costs more
        # than several short ones
        return sum(self.weights.get(name, 1.0) * self.net_cost(name, net, self.position[name]) ** 2
                   for name in names for net in self.items[name]["nets"]) + \
            sum(self.pull * self.drawn(self.position[name]) ** 2 for name in names)

    def improve(self, placement, by_type, passes=6):
        # Moves to a free spare of the same type, or swaps with an item of
        # the same type, wherever the spread of the items involved falls
        owner = {spare: name for name, spare in placement.items()}
        neighbours = {name: {other for net in item["nets"] for other in self.members[net]}
                      for name, item in self.items.items()}
        for _ in range(passes):
            moved = 0
            for name in sorted(self.items):
                if name in self.pinned:
                    continue
                kind = self.items[name]["type"]
                current = placement[name]
                best = (0.0, None)
                for spare in by_type[kind]:
                    if spare == current:
                        continue
                    other = owner.get(spare)
                    if other in self.pinned:
                        continue
                    involved = neighbours[name] | (neighbours[other] if other else set())
                    before = self.spread(involved)
                    self.position[name] = self.spares[spare]["position"]
                    if other:
                        self.position[other] = self.spares[current]["position"]
                    change = self.spread(involved) - before
                    self.position[name] = self.spares[current]["position"]
                    if other:
                        self.position[other] = self.spares[spare]["position"]
                    if change < best[0] - 1e-9:
                        best = (change, spare)
                if best[1] is not None:
                    spare = best[1]
                    other = owner.get(spare)
                    placement[name], owner[spare] = spare, name
                    self.position[name] = self.spares[spare]["position"]
                    if other:
                        placement[other], owner[current] = current, other
                        self.position[other] = self.spares[current]["position"]
                    else:
                        del owner[current]
                    moved += 1
            if moved == 0:
                break


# ============================================================================
# Edits
# ============================================================================

HEADER = """\
# Database edits of the metal-only ECO: connections of spare cells only
set eco_block [ord::get_db_block]
set eco_touched_nets {}
set eco_new_nets {}
set eco_registers {}

proc eco_pin {name pin} {
  set instance [$::eco_block findInst $name]
  if {$instance eq "NULL"} { error "ECO: no instance $name" }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: no pin $name/$pin" }
  return $iterm
}

proc eco_create_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} { error "ECO: net $name exists" }
  odb::dbNet_create $::eco_block $name
  lappend ::eco_new_nets $name
  lappend ::eco_touched_nets $name
}

proc eco_disconnect {name pin} {
  set iterm [eco_pin $name $pin]
  if {[$iterm getNet] eq "NULL"} { error "ECO: $name/$pin is not connected" }
  lappend ::eco_touched_nets [[$iterm getNet] getName]
  $iterm disconnect
}

proc eco_connect {name pin net} {
  set iterm [eco_pin $name $pin]
  if {[$iterm getNet] ne "NULL"} { error "ECO: $name/$pin is already connected" }
  set target [$::eco_block findNet $net]
  if {$target eq "NULL"} { error "ECO: no net $net" }
  $iterm connect $target
  lappend ::eco_touched_nets $net
}

proc eco_register {name register} {
  lappend ::eco_registers [list $name $register]
}

"""

EDIT_LINES = (
    ("create", re.compile(r"^eco_create_net \{([^{}]+)\}$")),
    ("disconnect", re.compile(r"^eco_disconnect \{([^{}]+)\} (\w+)$")),
    ("connect", re.compile(r"^eco_connect \{([^{}]+)\} (\w+) \{([^{}]+)\}$")),
    ("register", re.compile(r"^eco_register \{([^{}]+)\} \{([^{}]+)\}$")),
)


def read_edits(path):
    text = open(path).read()
    if not text.startswith(HEADER):
        fail(f"CHECK {path} does not start with the edits' own header")
    edits = []
    for number, line in enumerate(text[len(HEADER):].split("\n"), HEADER.count("\n") + 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        for kind, pattern in EDIT_LINES:
            match = pattern.match(line)
            if match:
                edits.append((kind,) + tuple(plain(group) for group in match.groups()))
                break
        else:
            fail(f"CHECK {path}:{number}: unparsed line, only connections are allowed: {line[:100]}")
    return edits


# ============================================================================
# Check of written edits
# ============================================================================


def patched_netlist(library, routed, edits):
    instances = {name: (cell, dict(pins)) for name, (cell, pins) in routed.instances.items()}
    nets = set(routed.drivers) | set(routed.loads)
    connects = defaultdict(int)
    registers = {}
    edited = defaultdict(set)
    for edit in edits:
        kind = edit[0]
        if kind == "create":
            if edit[1] in nets:
                fail(f"CHECK net {edit[1]} is created but exists")
            nets.add(edit[1])
            continue
        if kind == "register":
            spare, register = edit[1], edit[2]
            if spare in registers or register in registers.values():
                fail(f"CHECK spare {spare} used twice: it stands for two registers")
            registers[spare] = register
            continue
        name, pin = edit[1], edit[2]
        if name not in instances:
            fail(f"CHECK no instance {name}")
        cell, pins = instances[name]
        if pin not in library[cell]["inputs"] and pin not in library[cell]["outputs"]:
            fail(f"CHECK {name} ({cell}) has no pin {pin}")
        edited[name].add(pin)
        if kind == "disconnect":
            if pin not in pins:
                fail(f"CHECK {name}/{pin} is disconnected but was not connected")
            del pins[pin]
        else:
            connects[(name, pin)] += 1
            if edit[3] not in nets:
                fail(f"CHECK {name}/{pin} joins net {edit[3]}, which does not exist")
            pins[pin] = edit[3]
    patched = patch.Netlist.__new__(patch.Netlist)
    patched.inputs = routed.inputs
    patched.outputs = routed.outputs
    patched.assigns = routed.assigns
    patched.instances = instances
    patched.drivers = {}
    patched.loads = defaultdict(list)
    patched.link(library)
    return patched, connects, registers, edited


def trace_chain(netlist, chain):
    alias = {patch_left.lstrip("\\").strip(): right.lstrip("\\").strip() for patch_left, right in netlist.assigns}
    net = f"scan_out[{chain}]"
    flops = []
    seen = set()
    while True:
        while net in alias:
            net = alias[net]
        if net == f"scan_in[{chain}]":
            return list(reversed(flops))
        if net in seen or net not in netlist.drivers:
            return None
        seen.add(net)
        name, pin = netlist.drivers[net]
        if name in ("port", "assign"):
            return None
        cell, pins = netlist.instances[name]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            net = pins.get("SI")
        elif cell.startswith(("BUF", "HB", "INV")):
            net = pins.get("A")
        else:
            return None
        if net is None:
            return None


def read_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            fail(f"CHECK {path}:{number}: chain line not read")
        chains[int(fields[0])].append(plain(fields[1]))
    if not chains:
        fail(f"CHECK {path} has no chains")
    return chains


def check_edits(arguments, library, held, routed, synthesized, layout, spares, vectors):
    edits = read_edits(arguments.tcl)

    # Each spare pin joined once
    connects = defaultdict(int)
    edited = defaultdict(set)
    for edit in edits:
        if edit[0] in ("connect", "disconnect"):
            edited[edit[1]].add(edit[2])
        if edit[0] == "connect":
            connects[(edit[1], edit[2])] += 1
    for (name, pin), count in sorted(connects.items()):
        if count > 1:
            fail(f"CHECK spare {name} used twice: pin {pin} is connected {count} times")

    # Spares of the set, and register pins that the ECO may move
    for name, pins in sorted(edited.items()):
        if name not in routed.instances:
            fail(f"CHECK no instance {name}")
        cell = routed.instances[name][0]
        if SPARE_NAME.match(name):
            if cell.replace(SUFFIX, "") not in SPARE_SET:
                fail(f"CHECK cell type outside the spare set: {name} is a {cell}")
        elif library[cell]["sequential"] and not pins <= {"D", "SI"} or \
                not library[cell]["sequential"] and not pins <= set(library[cell]["inputs"]):
            fail(f"CHECK {name} ({cell}) is not a spare, and the ECO may move only its register pins D and SI "
                 f"or the inputs of a logic cell")

    patched, _, registers, _ = patched_netlist(library, routed, edits)

    # Every input of a used spare off its tie
    used = sorted(name for name in edited if name in spares)
    for name in used:
        cell, pins = patched.instances[name]
        for pin in library[cell]["inputs"]:
            net = pins.get(pin)
            if net is None:
                fail(f"CHECK input {name}/{pin} of a used spare is left open")
            if TIE_NET.match(net):
                fail(f"CHECK tie left on a used spare: {name}/{pin} is still on {net}")

    # Reach: the nearest other pin of each net that a used spare joins
    reaches = {}
    for name in used:
        cell, pins = patched.instances[name]
        worst = (0.0, None)
        for pin, net in pins.items():
            points = net_points(patched, layout, net, skip={(name, pin)})
            if points:
                here = min(distance(spares[name]["position"], point) for point in points)
                worst = max(worst, (here, net), key=lambda item: item[0])
        reaches[name] = worst
        if worst[0] > arguments.reach:
            fail(f"CHECK spare {name} is too far: {worst[0]:.1f} um from the nearest pin of net {worst[1]}, "
                 f"over the bound of {arguments.reach:g} um")

    # Scan chains against the written report
    chains = read_chains(arguments.scan_report_out)
    for chain, flops in sorted(chains.items()):
        traced = trace_chain(patched, chain)
        if traced != flops:
            fail(f"CHECK chain {chain} of the report differs from the patched netlist "
                 f"({len(flops)} flops in the report, {len(traced) if traced else 'a broken chain'} traced)")

    # Function against the synthesized netlist, the added registers under
    # their synthesized names
    for spare, register in registers.items():
        if register not in synthesized.instances:
            fail(f"CHECK spare {spare} stands for {register}, which the synthesized netlist lacks")
        patched.instances[register] = patched.instances.pop(spare)
    patched.drivers = {}
    patched.loads = defaultdict(list)
    patched.link(library)
    for name, (cell, _) in synthesized.instances.items():
        if library[cell]["sequential"] and name not in patched.instances:
            fail(f"CHECK register {name} of the synthesized netlist has no cell in the patched one")
    failures = []
    for seed in (arguments.seed + 1, arguments.seed + 2):
        focus = focus_positions(library, held, routed, synthesized, vectors, seed)
        failures += patch.compare_netlists(library, held, vectors, seed, synthesized, patched,
                                           simulation=focused_factory(focus))
    return failures, reaches


def extend_values(graph, values, leaf_value, mask):
    for node in range(len(values), len(graph.fanins)):
        if graph.is_leaf(node):
            values.append(leaf_value(graph.leaf_nets[node]))
        else:
            first, second = graph.fanins[node]
            values.append((values[first >> 1] ^ (mask if first & 1 else 0)) &
                          (values[second >> 1] ^ (mask if second & 1 else 0)))


def resubstitute(graph, outputs, changes, values, mask, local=None):
    """Other forms of the cone outputs, from the graph's leaves: a sum of
    products (of the local leaves alone where given), and for a changed
    register input its old input overridden by a product (hold keeps the
    state, set ORs, clear ANDs)."""
    def value(literal):
        return values[literal >> 1] ^ (mask if literal & 1 else 0)

    leaves = [node * 2 + polarity for node in range(1, len(graph.fanins)) if graph.is_leaf(node)
              for polarity in (0, 1)]
    nodes = [node * 2 + polarity for node in range(1, len(graph.fanins)) if not graph.is_leaf(node)
             for polarity in (0, 1)]

    def cover(on, off, literals, terms=6, width=5, seeds=12):
        # Each product grows from one uncovered vector, one literal at a
        # time, the literal that removes most of the off-set for the least of
        # the on-set. Of the products grown from several such vectors, the
        # one that covers most is kept.
        def grow(seed, remaining):
            candidates = [literal for literal in literals if value(literal) >> seed & 1]
            product = mask
            chosen = []
            while product & off:
                if len(chosen) == width:
                    return None, 0
                covered = (product & remaining).bit_count()

                def score(literal):
                    killed = (product & off & ~value(literal)).bit_count()
                    return killed * (product & remaining & value(literal)).bit_count() / covered
                literal = max(candidates, key=score)
                if product & off & ~value(literal) == 0:
                    return None, 0
                chosen.append(literal)
                product &= value(literal)
            return chosen, product

        products = []
        remaining = on
        while remaining:
            if len(products) == terms:
                return None
            positions = set_bits(remaining, 1 << 20)
            best = (None, 0)
            for seed in positions[::max(1, len(positions) // seeds)][:seeds]:
                chosen, product = grow(seed, remaining)
                if chosen is not None and (product & remaining).bit_count() > (best[1] & remaining).bit_count():
                    best = (chosen, product)
            if best[0] is None:
                return None
            products.append(best[0])
            remaining &= ~best[1]
        total = 0
        for chosen in products:
            term = 1
            for literal in chosen:
                term = graph.conjoin(term, literal)
            total = graph.conjoin(total ^ 1, term ^ 1) ^ 1
        return total

    def product(on, off):
        for literals in (leaves, leaves + nodes):
            term = cover(on, off, literals, terms=1, width=4)
            if term is not None:
                return term
        return None

    alternatives = {}
    for net, literal in outputs.items():
        new_value = value(literal)
        forms = []
        if net in changes:
            old, state = changes[net]
            old_value = value(old)
            state_value = value(state)
            difference = new_value ^ old_value
            if difference & (new_value ^ state_value) == 0:
                term = product(difference, new_value ^ state_value)
                if term is not None:
                    forms.append(graph.conjoin(graph.conjoin(term, state) ^ 1, graph.conjoin(term ^ 1, old) ^ 1) ^ 1)
            if difference & ~new_value & mask == 0:
                term = product(difference, ~new_value & mask)
                if term is not None:
                    forms.append(graph.conjoin(old ^ 1, term ^ 1) ^ 1)
            if difference & new_value == 0:
                term = product(new_value, difference)
                if term is not None:
                    forms.append(graph.conjoin(old, term))
        # Local sums may need more and wider products than the copied cone's
        # leaves, because the control signals there are not the RTL's own
        for polarity in (0, 1):
            target = new_value ^ (mask if polarity else 0)
            if local is None:
                total = cover(target, ~target & mask, leaves, terms=8)
            else:
                total = cover(target, ~target & mask, local, terms=14, width=7, seeds=16)
            if total is not None:
                forms.append(total ^ polarity)
                break
        alternatives[net] = forms
    return alternatives


def choose_alternatives(graph, outputs, alternatives, free, weights, matches, prefix, penalties=None):
    # An alternative is kept where the whole cover costs less with it: the
    # spares, and for each existing net that it reads, its distance past the
    # local radius
    penalties = penalties or {}

    def cost(candidate):
        gates, _ = map_graph(graph, candidate, free, weights, matches, prefix)
        outputs_made = {gate["output"] for gate in gates}
        read = {net for gate in gates for net in gate["inputs"] if net not in outputs_made}
        return sum(weights[gate["type"]] for gate in gates) + sum(penalties.get(net, 0.0) for net in read)

    # Every combination of the forms where they are few, so that outputs
    # that share a far cone can leave it together, else one at a time
    chosen = dict(outputs)
    start = best = cost(chosen)
    kept = 0
    nets = sorted(net for net in alternatives if alternatives[net])
    combinations = 1
    for net in nets:
        combinations *= len(alternatives[net]) + 1
    if combinations <= 256:
        for picks in itertools.product(*[[None] + alternatives[net] for net in nets]):
            trial = dict(outputs)
            trial.update({net: literal for net, literal in zip(nets, picks) if literal is not None})
            trial_cost = cost(trial)
            if trial_cost < best:
                chosen, best = trial, trial_cost
                kept = sum(1 for literal in picks if literal is not None)
    else:
        for net in nets:
            for literal in alternatives[net]:
                trial = dict(chosen, **{net: literal})
                trial_cost = cost(trial)
                if trial_cost < best:
                    chosen, best = trial, trial_cost
                    kept += 1
    found = sum(len(forms) for forms in alternatives.values())
    print(f"eco_spare: {found} overriding forms found for {len(alternatives)} changed inputs, {kept} kept: "
          f"{start:g} spares of the copied cones, {best:g} with them")
    return chosen


# ============================================================================
# Build
# ============================================================================


# ============================================================================
# Logic given over the base's own nets
# ============================================================================

HAND_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")


def read_logic(path, routed, synthesized, library):
    """Statements, one a line, '#' to the end of a line a comment:
         state NAME = REGISTER       the state of an added register
         let NAME = EXPRESSION       a name for a subexpression
         move INSTANCE PIN = EXPRESSION   an input pin of a base cell moves to a new net
         register REGISTER PIN = EXPRESSION   an input of an added register
         gate NAME = TYPE(PIN: EXPRESSION, ...)   a spare of the set's type TYPE with each
                                     input named; NAME reads its output, so that a late
                                     signal passes one gate that the form fixes
         place NAME = SPARE          the gate or added register (by its state's name) that
                                     NAME gives takes this spare
       An expression reads nets of the base and names given before it, with !, & and |
       and parentheses. Every line is read, or the script stops."""
    statements = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        if "=" not in line:
            fail(f"{where}: unparsed line: {line}")
        head, expression = (part.strip() for part in line.split("=", 1))
        words = head.split()
        if words[0] == "gate" and len(words) == 2 and HAND_NAME.match(words[1]):
            form = re.fullmatch(r"([A-Za-z0-9]+)\s*\((.*)\)", expression)
            if not form or form.group(1) not in SPARE_LOGIC:
                fail(f"{where}: a gate is a logic type of the spare set with its inputs: {line}")
            inputs = split_arguments(form.group(2), where)
            statements.append(("gate", words[1], (form.group(1), inputs), where))
        elif words[0] == "place" and len(words) == 2 and HAND_NAME.match(words[1]) and SPARE_NAME.match(expression):
            statements.append(("place", words[1], expression, where))
        elif words[0] in ("state", "let") and len(words) == 2 and HAND_NAME.match(words[1]):
            if words[0] == "state" and not re.fullmatch(r"\S+", expression):
                fail(f"{where}: a state names one register: {line}")
            statements.append((words[0], words[1], expression, where))
        elif words[0] in ("move", "register") and len(words) == 3:
            statements.append((words[0], (words[1], words[2]), expression, where))
        else:
            fail(f"{where}: unparsed line: {line}")
    return statements


def logic_places(statements, spares):
    """The place statements' checks: each names a gate or state given before
    it, a spare of the base of that item's type, and no item or spare twice"""
    kinds = {}
    placed = {}
    for kind, target, expression, where in statements:
        if kind == "gate":
            kinds[target] = expression[0]
        elif kind == "state":
            kinds[target] = SPARE_FLOP
        elif kind == "place":
            if target not in kinds:
                fail(f"{where}: {target} is neither a gate nor a state given before")
            if expression not in spares:
                fail(f"{where}: {expression} is not a spare of the base")
            if target in placed or expression in placed.values():
                fail(f"{where}: {target} or {expression} is placed twice")
            if spares[expression]["type"] != kinds[target]:
                fail(f"{where}: {expression} is a {spares[expression]['type']}, not a {kinds[target]}")
            placed[target] = expression
    return placed


def split_arguments(text, where):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current.strip())
            current = ""
            continue
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth < 0:
            fail(f"{where}: unbalanced parentheses: {text}")
        current += character
    parts.append(current.strip())
    if depth != 0 or any(not part for part in parts):
        fail(f"{where}: inputs not read: {text}")
    return parts


def parse_expression(text, lookup, where):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!&|()]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take(expected=None):
        token = peek()
        if token is None or (expected and token != expected):
            fail(f"{where}: expression not read at '{token}': {text}")
        position[0] += 1
        return token

    def parse_or():
        value = parse_and()
        while peek() == "|":
            take()
            value = value | parse_and()
        return value

    def parse_and():
        value = parse_unary()
        while peek() == "&":
            take()
            value = value & parse_unary()
        return value

    def parse_unary():
        token = take()
        if token == "!":
            return invert(parse_unary())
        if token == "(":
            value = parse_or()
            take(")")
            return value
        if not HAND_NAME.match(token):
            fail(f"{where}: expression not read at '{token}': {text}")
        return lookup(token)

    def invert(value):
        return Signal(value.graph, value.literal ^ 1)

    value = parse_or()
    if peek() is not None:
        fail(f"{where}: expression not read at '{peek()}': {text}")
    return value


def build_logic(arguments, library, routed, synthesized, layout, spares, routed_sim, synthesized_sim, focus,
                changed, added):
    """The patch from logic written over the base's nets (--logic): every changed
    register input must then come out right through the moved pins, which the
    checks on the written edits show against the synthesized netlist."""
    mask = routed_sim.mask
    statements = read_logic(arguments.logic, routed, synthesized, library)
    logic_places(statements, spares)
    graph = Graph()
    names = {}
    register_keys = {}
    new_registers = []
    register_outputs = {}
    output_literals = {}
    reconnect = []
    moves = []

    # The added registers, their outputs as new nets of the patch
    written = {name for kind, target, _, _ in statements if kind == "register" for name in [target[0]]}
    if written != set(added):
        fail(f"{arguments.logic}: the registers given ({', '.join(sorted(written)) or 'none'}) are not the added "
             f"ones ({', '.join(sorted(added)) or 'none'})")
    for index, name in enumerate(sorted(added), 1):
        cell, pins = synthesized.instances[name]
        connections = {}
        for pin, net in pins.items():
            if pin in library[cell]["outputs"]:
                key = f"{arguments.prefix}_logic_r{index}_{pin}"
                connections[pin] = key
                register_outputs[key] = name
                register_keys[name] = (key, pin, net)
        new_registers.append((name, cell, connections, None))

    def lookup_for(where):
        def lookup(token):
            if token in names:
                return names[token]
            if token in routed.drivers and routed.drivers[token][0] not in ("assign",):
                return Signal(graph, graph.leaf(token))
            fail(f"{where}: {token} is neither a name given before nor a driven net of the base")
        return lookup

    fixed = []
    fixed_outputs = {}
    items = {}
    pinned = {}
    for kind, target, expression, where in statements:
        if kind == "place":
            pinned[items[target][0]] = expression
            continue
        if kind == "gate":
            if target in names:
                fail(f"{where}: {target} is given twice")
            kind_name, inputs = expression
            pins = library[kind_name + SUFFIX]["inputs"]
            given = {}
            for text in inputs:
                named = re.fullmatch(r"([A-Za-z0-9]+)\s*:\s*(.+)", text)
                if not named or named.group(1) not in pins or named.group(1) in given:
                    fail(f"{where}: each input of a gate is PIN: EXPRESSION, once for each pin of {kind_name} "
                         f"({', '.join(pins)}): {text}")
                given[named.group(1)] = named.group(2)
            if set(given) != set(pins):
                fail(f"{where}: {kind_name} takes the inputs {', '.join(pins)}, not {', '.join(given)}")
            index = len(fixed) + 1
            keys = []
            for pin in pins:
                text = given[pin]
                key = f"{arguments.prefix}_logic_g{index}_{pin}"
                output_literals[key] = parse_expression(text, lookup_for(where), where).literal
                keys.append(key)
            net = f"{arguments.prefix}_logic_g{index}"
            fixed.append({"type": kind_name, "keys": keys, "output": net, "name": target})
            items[target] = (net, kind_name)
            fixed_outputs[net] = (kind_name, keys)
            names[target] = Signal(graph, graph.leaf(net))
            continue
        if kind == "state":
            if target in names:
                fail(f"{where}: {target} is given twice")
            if expression not in register_keys:
                fail(f"{where}: {expression} is not an added register")
            key, pin, _ = register_keys[expression]
            names[target] = Signal(graph, graph.leaf(key) ^ (1 if pin == "QN" else 0))
            items[target] = (expression, SPARE_FLOP)
            continue
        value = parse_expression(expression, lookup_for(where), where)
        if kind == "let":
            if target in names:
                fail(f"{where}: {target} is given twice")
            names[target] = value
        elif kind == "move":
            name, pin = target
            if name not in routed.instances or pin not in routed.instances[name][1]:
                fail(f"{where}: no pin {name}/{pin} in the base")
            cell = routed.instances[name][0]
            if pin not in library[cell]["inputs"]:
                fail(f"{where}: {name}/{pin} is not an input")
            key = f"{arguments.prefix}_logic_m{len(moves) + 1}"
            output_literals[key] = value.literal
            reconnect.append((name, pin, key))
            moves.append((name, pin))
        else:
            name, pin = target
            cell, pins = synthesized.instances[name]
            if pin not in library[cell]["inputs"] or pin == "CLK":
                fail(f"{where}: {name}/{pin} is not a data input of the added register")
            key = f"{arguments.prefix}_logic_r{sorted(added).index(name) + 1}_{pin}"
            output_literals[key] = value.literal
            for entry in new_registers:
                if entry[0] == name:
                    entry[2][pin] = key

    # Values of the graph's nodes: base nets from the base, added registers
    # from the synthesized netlist under their own names
    functions = {}

    def leaf_value(net):
        if net in register_outputs:
            return synthesized_sim.value(register_keys[register_outputs[net]][2])
        if net in fixed_outputs:
            # A fixed gate's inputs are nodes made before its output leaf
            kind_name, keys = fixed_outputs[net]
            info = library[kind_name + SUFFIX]
            if kind_name not in functions:
                output = next(iter(info["outputs"]))
                functions[kind_name] = eval(
                    f"lambda pins, MASK: {patch.compile_function(info['outputs'][output], info['inputs'])}")
            pins = {pin: values[output_literals[key] >> 1] ^ (mask if output_literals[key] & 1 else 0)
                    for pin, key in zip(info["inputs"], keys)}
            return functions[kind_name](pins, mask) & mask
        return routed_sim.value(net)

    values = [0]
    extend_values(graph, values, leaf_value, mask)
    arguments.fixed_gates = fixed
    arguments.pinned = pinned

    # A node may be read from an existing net of equal value within the local
    # radius of the moved pins and the changed registers, where that net's
    # function is not changed by the moves
    altered = downstream(library, routed, moves)
    signatures = patch.net_signatures(WithoutTies(routed, altered), routed_sim)
    points = [layout.centres[name] for name, _ in moves] + [layout.centres[name] for name, _ in changed]
    centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    penalties = {}
    for net, (name, _) in routed.drivers.items():
        if name in layout.centres:
            penalties[net] = max(0.0, distance(layout.centres[name], centre) - arguments.local_radius) / \
                DISTANCE_PER_SPARE
    free = {}
    for node in range(1, len(graph.fanins)):
        free[node] = [graph.leaf_nets[node], None]
        for polarity, value in enumerate((values[node], values[node] ^ mask)):
            if free[node][polarity] is None and value in signatures and \
                    signatures[value][0] not in altered and penalties.get(signatures[value][0], 99.0) <= FREE_PENALTY:
                free[node][polarity] = signatures[value][0]
    print(f"eco_spare: logic of {arguments.logic}: {len(moves)} pins moved, {len(added)} registers added, "
          f"{len(graph.fanins) - 1} graph nodes")
    return graph, values, free, output_literals, reconnect, new_registers, register_outputs, penalties



def build(arguments, library, held, routed, synthesized, layout, spares, vectors):
    focus = focus_positions(library, held, routed, synthesized, vectors, arguments.seed)
    if not focus:
        fail("no register input of the synthesized netlist differs from the routed one")
    routed_sim = FocusedSimulation(routed, library, vectors, arguments.seed, held, focus)
    synthesized_sim = FocusedSimulation(synthesized, library, vectors, arguments.seed, held, focus)
    mask = routed_sim.mask
    changed, added = patch.changed_registers(library, routed, synthesized, routed_sim, synthesized_sim)
    if arguments.logic:
        graph, values, free, output_literals, reconnect, new_registers, register_outputs, penalties = build_logic(
            arguments, library, routed, synthesized, layout, spares, routed_sim, synthesized_sim, focus, changed, added)
        rectified = []
        matches = spare_matches(library)
        weights = {kind: 1.0 for kind in SPARE_LOGIC}
        return map_and_place(arguments, library, routed, synthesized, layout, spares, graph, values, free,
                             output_literals, weights, matches, reconnect, new_registers, register_outputs, mask,
                             changed, added, focus, rectified)

    # Shared control nets first, then copied cones for what they leave
    rectified, fixed, cones = [], set(), None
    if arguments.rectify:
        rectified, fixed, cones = rectify(library, routed, routed_sim, synthesized, synthesized_sim, changed, added)
    altered = set()
    for choice in rectified:
        altered |= downstream(library, routed, choice["loads"])
        print(f"eco_spare: {choice['net']} rectified at {len(choice['loads'])} loads for {len(choice['registers'])} "
              f"registers: {choice['kind']} of " + " & ".join(("!" if polarity else "") + net
                                                                for _, net, polarity, _ in choice["term"]))
    signatures = patch.net_signatures(WithoutTies(routed, altered), routed_sim)
    copied = [(name, pin) for name, pin in changed if name not in fixed]
    new_instances, _, mapped, new_registers, reconnect = patch.copy_cones(
        arguments.prefix + "_copy", library, routed, synthesized, synthesized_sim, signatures, added, copied)

    # Cone outputs: changed register inputs and added register inputs
    register_outputs = {}
    for name, cell, connections, _ in new_registers:
        for pin, net in connections.items():
            if pin in library[cell]["outputs"]:
                register_outputs[net] = name
    outputs = [net for _, _, net in reconnect]
    outputs += [net for _, cell, connections, _ in new_registers for pin, net in connections.items()
                if pin in library[cell]["inputs"]]
    graph, output_literals = cone_graph(library, new_instances, outputs)

    # Values of the graph's nodes
    synthesized_nets = {target: net for net, target in mapped.items()}

    def leaf_value(net):
        if net in register_outputs:
            return synthesized_sim.value(synthesized_nets[net])
        return routed_sim.value(net)

    values = [0]
    extend_values(graph, values, leaf_value, mask)

    # Each changed register input may instead be its old input with a term
    # that overrides it, where a term of few nets is found
    changes = {}
    for name, pin, net in reconnect:
        if routed.instances[name][1][pin] in altered:
            continue
        old = graph.leaf(routed.instances[name][1][pin])
        state = graph.leaf(routed.instances[name][1]["QN"]) ^ 1
        changes[net] = (old, state)

    # Nets driven near the registers to rebuild as further leaves, so that the
    # sums of products below read the control signals that already exist there
    rebuilt = [layout.centres[name] for name, _ in copied] or [layout.centres[name] for name, _ in changed]
    centre = (sum(point[0] for point in rebuilt) / len(rebuilt), sum(point[1] for point in rebuilt) / len(rebuilt))
    local = []
    penalties = {}
    leaf_count = len(graph.leaves)
    for net, (name, _) in sorted(routed.drivers.items()):
        if name == "port" and net in layout.ports:
            penalties[net] = max(0.0, distance(layout.ports[net], centre) - arguments.local_radius) / DISTANCE_PER_SPARE
        if name in ("port", "assign") or net in altered or TIE_NET.match(net) or name not in layout.centres:
            continue
        reach = distance(layout.centres[name], centre)
        penalties[net] = max(0.0, reach - arguments.local_radius) / DISTANCE_PER_SPARE
        if reach <= arguments.local_radius:
            local.append(graph.leaf(net))
    for net in register_outputs:
        local.append(graph.leaf(net))
    print(f"eco_spare: {len(local)} nets driven within {arguments.local_radius:g} um of "
          f"({centre[0]:.1f}, {centre[1]:.1f}) um serve as local leaves, {len(graph.leaves) - leaf_count} of them new")

    # Rectified control nets as further cone outputs, their loads as moves
    for index, choice in enumerate(rectified, 1):
        term = 1
        for kind, net, polarity, _ in choice["term"]:
            leaf = graph.leaf(mapped[net] if kind == "synthesized" else net) ^ polarity
            term = graph.conjoin(term, leaf)
        base = graph.leaf(choice["net"])
        key = f"{arguments.prefix}_rectified_{index}"
        if choice["kind"] == "and_not":
            output_literals[key] = graph.conjoin(base, term ^ 1)
        else:
            output_literals[key] = graph.conjoin(base ^ 1, term ^ 1) ^ 1
        choice["key"] = key
        local.append(output_literals[key])
        reconnect = reconnect + [(name, pin, key) for name, pin in choice["loads"]]
    local = [literal ^ polarity for literal in dict.fromkeys(local) for polarity in (0, 1)]

    extend_values(graph, values, leaf_value, mask)
    rectified_keys = {choice["key"] for choice in rectified}
    alternatives = resubstitute(graph, {net: literal for net, literal in output_literals.items()
                                        if net not in rectified_keys}, changes, values, mask,
                               local if arguments.local_forms else None)
    extend_values(graph, values, leaf_value, mask)

    # Nets that carry a node already
    free = {}
    for node in range(1, len(graph.fanins)):
        free[node] = [graph.leaf_nets[node], None]
        for polarity, value in enumerate((values[node], values[node] ^ mask)):
            if free[node][polarity] is None and value in signatures and \
                    penalties.get(signatures[value][0], 0.0) <= FREE_PENALTY:
                free[node][polarity] = signatures[value][0]

    matches = spare_matches(library)
    weights = {kind: 1.0 for kind in SPARE_LOGIC}
    output_literals = choose_alternatives(graph, output_literals, alternatives, free, weights, matches,
                                          arguments.prefix, penalties)

    return map_and_place(arguments, library, routed, synthesized, layout, spares, graph, values, free,
                         output_literals, weights, matches, reconnect, new_registers, register_outputs, mask,
                         changed, added, focus, rectified)


def map_and_place(arguments, library, routed, synthesized, layout, spares, graph, values, free, output_literals,
                  weights, matches, reconnect, new_registers, register_outputs, mask, changed, added, focus,
                  rectified):
    # Mapping and assignment. A type that runs short within reach is priced
    # higher and the cones are mapped again.
    for attempt in range(4):
        gates, output_nets = map_graph(graph, output_literals, free, weights, matches, arguments.prefix)
        gates = with_fixed_gates(gates, output_nets, getattr(arguments, "fixed_gates", []))
        counts = defaultdict(int)
        for gate in gates:
            counts[gate["type"]] += 1
        print(f"eco_spare: cover of {len(gates)} gates: " +
              ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
        leaf_values = {graph.leaf_nets[node]: values[node] for node in range(1, len(graph.fanins))
                       if graph.is_leaf(node)}
        for node, (positive, negative) in free.items():
            for polarity, net in ((0, positive), (1, negative)):
                if net is not None:
                    leaf_values[net] = values[node] ^ (mask if polarity else 0)
        check_values = gate_values(library, gates, leaf_values, mask)
        for net, literal in output_literals.items():
            expected = values[literal >> 1] ^ (mask if literal & 1 else 0)
            if check_values[output_nets[net]] != expected:
                fail(f"mapping of cone output {net} differs from its graph")
        plan = plan_layout(arguments, library, routed, synthesized, layout, spares, gates, output_nets,
                           reconnect, new_registers, register_outputs)
        if plan["short"] is None:
            break
        kind = plan["short"][0]
        print(f"eco_spare: {plan['short'][1]} finds no {kind} within {arguments.reach:g} um, "
              f"so {kind} is priced higher")
        if kind == SPARE_FLOP or attempt == 3:
            break
        weights[kind] *= 2.5
    if plan["short"] is not None:
        kind, item, point, nearest = plan["short"]
        used = sum(1 for gate in gates if gate["type"] == kind)
        total = sum(1 for spare in spares.values() if spare["type"] == kind)
        where = f"near ({point[0]:.1f}, {point[1]:.1f}) um" if point else ""
        fail(f"the fix cannot be made on the spare set: {item} needs a spare {kind} {where}, and no free one is within "
             f"{arguments.reach:g} um (nearest free {nearest}; {used} of the {total} {kind} spares are needed)")
    plan.update(changed=changed, added=added, gates=gates, focus=len(focus), new_registers=new_registers,
                rectified=rectified)
    return plan


def with_fixed_gates(gates, output_nets, fixed):
    """The logic's fixed gates joined to the mapped ones, every gate after the
    gates that drive its inputs. A name is read only after the statement that
    gives it, so the gates form no loop."""
    if not fixed:
        return gates
    pool = list(gates) + [{"type": gate["type"], "inputs": [output_nets[key] for key in gate["keys"]],
                           "output": gate["output"]} for gate in fixed]
    driven = {gate["output"]: gate for gate in pool}
    ordered, done = [], set()

    def visit(gate):
        if gate["output"] in done:
            return
        for net in gate["inputs"]:
            if net in driven:
                visit(driven[net])
        done.add(gate["output"])
        ordered.append(gate)
    for gate in pool:
        visit(gate)
    return ordered


def plan_layout(arguments, library, routed, synthesized, layout, spares, gates, output_nets, reconnect,
                new_registers, register_outputs):
    # Items to place: gates by their output net, added registers by name
    register_net = {}
    for name, cell, connections, _ in new_registers:
        register_net[name] = f"{arguments.prefix}_net_q{len(register_net) + 1}"
    renamed = {net: register_net[name] for net, name in register_outputs.items()}
    for gate in gates:
        gate["inputs"] = [renamed.get(net, net) for net in gate["inputs"]]
    output_nets = {net: renamed.get(target, target) for net, target in output_nets.items()}

    items = {}
    for gate in gates:
        items[gate["output"]] = {"type": gate["type"], "nets": list(dict.fromkeys(gate["inputs"] + [gate["output"]]))}
    fixed_loads = defaultdict(list)
    moves = []
    for name, pin, net in reconnect:
        moves.append((name, pin, output_nets[net]))
        fixed_loads[output_nets[net]].append(layout.centres[name])
    for name, cell, connections, _ in new_registers:
        nets = [output_nets[net] for pin, net in connections.items() if pin in library[cell]["inputs"]]
        items[name] = {"type": SPARE_FLOP, "nets": list(dict.fromkeys(nets + [register_net[name]]))}

    # Gates of a rectified net lie on the paths to every register that it
    # repairs, so they take the nearest spares first
    weights = {}
    drivers = {gate["output"]: gate for gate in gates}
    work = [output_nets[net] for name, pin, net in reconnect if not library[routed.instances[name][0]]["sequential"]]
    while work:
        net = work.pop()
        if net in drivers and net not in weights:
            weights[net] = RECTIFIED_WEIGHT
            work.extend(drivers[net]["inputs"])
    # Every item is drawn to the registers that it serves, so that a cone
    # with far leaves is placed as one group and only its leaf nets run long
    points = [point for net in fixed_loads for point in fixed_loads[net]]
    centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    assignment = Assignment(routed, layout, spares, items, fixed_loads, weights, centre, arguments.pull,
                            getattr(arguments, "pinned", {}))
    placement, missing = assignment.place()
    plan = {"short": None, "placement": placement, "moves": moves, "register_net": register_net,
            "output_nets": output_nets, "assignment": assignment}
    if placement is None:
        plan["short"] = (missing, f"a {missing}", None, "none")
        return plan
    for name, spare in sorted(placement.items()):
        reach = assignment.reach(name, spares[spare]["position"])
        if reach > arguments.reach:
            kind = items[name]["type"]
            free = [other for other, info in spares.items() if info["type"] == kind and other not in placement.values()]
            ideal = assignment.position.get(name)
            nearest = min(free, key=lambda other: distance(spares[other]["position"], spares[spare]["position"]),
                          default="none")
            nets = ", ".join(items[name]["nets"])
            plan["short"] = (kind, f"{'register' if kind == SPARE_FLOP else 'gate'} {name} (nets {nets})", ideal, nearest)
            return plan
    return plan


# ============================================================================
# Registers: clock, scan enable and scan chain
# ============================================================================


def register_pins_plan(arguments, library, routed, synthesized, layout, spares, plan):
    chains = defaultdict(list)
    for number, line in enumerate(open(arguments.scan_report), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            fail(f"{arguments.scan_report}:{number}: chain line not read")
        chains[int(fields[0])].append(fields[1])
    registers = []
    chain_moves = []
    moved = set()
    for name, cell, connections, _ in plan["new_registers"]:
        spare = plan["placement"][name]
        here = spares[spare]["position"]
        clock = synthesized.instances[name][1].get("CLK")

        # Clock of the nearest routed register on the same synthesized clock
        candidates = [other for other, (other_cell, other_pins) in synthesized.instances.items()
                      if other_cell.startswith("DFF") and other in routed.instances and other not in spares
                      and other_pins.get("CLK") == clock and "CLK" in routed.instances[other][1]]
        if not candidates:
            fail(f"no routed register shares the clock {clock} of {name}")
        reference = min(candidates, key=lambda other: (distance(layout.centres[other], here), other))
        clock_net = routed.instances[reference][1]["CLK"]

        # Scan enable of the nearest routed scan flop
        flops = [other for other, (other_cell, other_pins) in routed.instances.items()
                 if other_cell.startswith("SDFH") and other not in spares and "SE" in other_pins]
        enable_reference = min(flops, key=lambda other: (distance(layout.centres[other], here), other))
        enable_net = routed.instances[enable_reference][1]["SE"]

        # The chain link whose detour through the spare is shortest
        best = None
        for chain, names in chains.items():
            for position in range(1, len(names)):
                following = plain(names[position])
                if following in spares or plain(names[position - 1]) in spares or following in moved:
                    continue
                link_net = routed.instances[following][1].get("SI")
                if link_net is None:
                    continue
                points = net_points(routed, layout, link_net, skip={(following, "SI")})
                if not points:
                    continue
                detour = min(distance(here, point) for point in points) + distance(here, layout.centres[following])
                if best is None or detour < best[0]:
                    best = (detour, chain, position, following, link_net)
        if best is None:
            fail(f"no scan chain link for {name}")
        _, chain, position, following, link_net = best
        scan_in = link_net
        if arguments.scan_buffer:
            # A spare of the type that --scan-delay gives (a hold buffer of
            # the set, or a BUFx4) delays the scan input, because the link to
            # the nearest flop is short enough to miss hold at the fast corner
            placement = plan["placement"]
            free = [other for other, info in spares.items() if info["type"] in arguments.scan_delay
                    and other not in placement.values()]
            if not free:
                fail(f"no free spare {' or '.join(arguments.scan_delay)} for the scan input of {name}")
            buffer = min(free, key=lambda other: (distance(spares[other]["position"], here), other))
            kind = spares[buffer]["type"]
            scan_in = f"{arguments.prefix}_net_s{len(registers) + 1}"
            plan["gates"].append({"type": kind, "inputs": [link_net], "output": scan_in})
            placement[scan_in] = buffer
        chains[chain].insert(position, spare)
        moved.add(following)
        chain_moves.append((following, link_net, plan["register_net"][name]))
        registers.append({"name": name, "spare": spare, "clock": clock_net, "clock_reference": reference,
                          "enable": enable_net, "enable_reference": enable_reference, "scan_in": scan_in,
                          "chain": chain, "after": plain(chains[chain][position - 1]), "before": following,
                          "D": plan["output_nets"][connections["D"]], "QN": plan["register_net"][name]})
    plan["registers"] = registers
    plan["chain_moves"] = chain_moves
    plan["chains"] = chains


def buffer_long_nets(arguments, routed, layout, spares, plan):
    # A spare of drive 1, or an existing cell, that now reaches spares far
    # away gets a spare BUFx4 beside it, which drives the new loads. The
    # nets that grew most are buffered first, while free buffers last.
    gates = plan["gates"]
    placement = plan["placement"]
    driver_gate = {gate["output"]: gate for gate in gates}
    loads = defaultdict(list)
    for gate in gates:
        for index, net in enumerate(gate["inputs"]):
            loads[net].append(("gate", gate, index))
    for index, (name, pin, net) in enumerate(plan["moves"]):
        loads[net].append(("move", index, name))
    for register in plan["registers"]:
        loads[register["D"]].append(("register", register, None))

    def load_point(load):
        kind, item, extra = load
        if kind == "gate":
            return spares[placement[item["output"]]]["position"]
        if kind == "move":
            return layout.centres[extra]
        return spares[item["spare"]]["position"]

    def span(points):
        if not points:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    register_driver = {register["QN"]: spares[register["spare"]]["position"] for register in plan["registers"]}
    growth = []
    for net, members in loads.items():
        if net in driver_gate or net in register_driver:
            driver = spares[placement[net]]["position"] if net in driver_gate else register_driver[net]
            old = [driver]
        else:
            old = net_points(routed, layout, net)
            driver = old[0] if old else None
        if driver is None:
            continue
        grown = span(old + [load_point(load) for load in members]) - span(old)
        if grown > arguments.buffer_span:
            growth.append((grown, net, driver, members))

    free = [name for name, spare in spares.items() if spare["type"] == "BUFx4" and name not in placement.values()]
    buffered = []
    for grown, net, driver, members in sorted(growth, key=lambda item: -item[0]):
        if not free:
            break
        spare = min(free, key=lambda name: (distance(spares[name]["position"], driver), name))
        here = spares[spare]["position"]
        points = [load_point(load) for load in members]
        if distance(here, driver) > arguments.buffer_span or min(distance(here, point) for point in points) > \
                arguments.reach or any(
                min([distance(point, here)] + [distance(point, other) for other in points if other is not point])
                > arguments.reach for point in points):
            continue
        free.remove(spare)
        output = f"{arguments.prefix}_net_b{len(buffered) + 1}"
        for kind, item, extra in members:
            if kind == "gate":
                item["inputs"][extra] = output
            elif kind == "move":
                name, pin, _ = plan["moves"][item]
                plan["moves"][item] = (name, pin, output)
            else:
                item["D"] = output
        gates.append({"type": "BUFx4", "inputs": [net], "output": output})
        placement[output] = spare
        buffered.append((net, output, spare, grown))
    plan["buffered"] = buffered
    if buffered:
        print(f"eco_spare: {len(buffered)} nets that grew by more than {arguments.buffer_span:g} um take a spare "
              f"BUFx4 ({len(growth)} grew so, {len(free)} buffers left)")


# ============================================================================
# Files
# ============================================================================


def write_files(arguments, library, routed, layout, spares, plan, vectors):
    touched = defaultdict(list)
    def_net = layout.def_net
    new_nets = [gate["output"] for gate in plan["gates"]] + [register["QN"] for register in plan["registers"]]
    lines = [HEADER, "# New nets"]
    for net in new_nets:
        lines.append(f"eco_create_net {{{net}}}")
        touched[net].append("new net of the patch")

    def rewire(instance, pin, net, reason):
        name = layout.def_instance(instance)
        old = routed.instances[instance][1].get(pin)
        if old is not None:
            lines.append(f"eco_disconnect {{{name}}} {pin}")
            touched[old].append(f"loses {instance}/{pin} ({reason})")
        lines.append(f"eco_connect {{{name}}} {pin} {{{def_net(net)}}}")
        touched[net].append(f"gains {instance}/{pin} ({reason})")

    lines.append("")
    lines.append("# Gates of the patch")
    by_output = {gate["output"]: gate for gate in plan["gates"]}
    for output, spare in sorted(plan["placement"].items(), key=lambda item: item[1]):
        if output not in by_output:
            continue
        gate = by_output[output]
        cell = spares[spare]["cell"]
        lines.append(f"# {spare}: {gate['type']} driving {output}")
        for pin, net in zip(library[cell]["inputs"], gate["inputs"]):
            rewire(spare, pin, net, f"{gate['type']} input")
        rewire(spare, next(iter(library[cell]["outputs"])), output, f"{gate['type']} output")

    lines.append("")
    lines.append("# Added registers")
    for register in plan["registers"]:
        spare = register["spare"]
        lines.append(f"# {spare}: {register['name']}, clock as {register['clock_reference']}, "
                     f"chain {register['chain']} between {register['after']} and {register['before']}")
        lines.append(f"eco_register {{{spare}}} {{{register['name']}}}")
        rewire(spare, "D", register["D"], "added register input")
        rewire(spare, "CLK", register["clock"], f"clock of {register['clock_reference']}")
        rewire(spare, "SE", register["enable"], f"scan enable of {register['enable_reference']}")
        rewire(spare, "SI", register["scan_in"], f"scan chain {register['chain']}")
        rewire(spare, "QN", register["QN"], "added register output")

    lines.append("")
    lines.append("# Changed register inputs")
    for name, pin, net in plan["moves"]:
        if library[routed.instances[name][0]]["sequential"]:
            rewire(name, pin, net, "changed register")

    lines.append("")
    lines.append("# Loads of rectified control nets")
    for name, pin, net in plan["moves"]:
        if not library[routed.instances[name][0]]["sequential"]:
            rewire(name, pin, net, "load of a rectified net")

    lines.append("")
    lines.append("# Scan chains through the added registers")
    for following, _, net in plan["chain_moves"]:
        rewire(following, "SI", net, "scan chain")
    with open(arguments.tcl, "w") as out:
        out.write(HEADER + "\n".join(lines[1:]) + "\n")

    with open(arguments.scan_report_out, "w") as out:
        for chain in sorted(plan["chains"]):
            for name in plan["chains"][chain]:
                out.write(f"{chain} {name}\n")
    plan["touched"] = touched


def write_report(arguments, routed, spares, plan, vectors, reaches):
    used_types = defaultdict(int)
    for spare in plan["placement"].values():
        used_types[spares[spare]["type"]] += 1
    totals = defaultdict(int)
    for spare in spares.values():
        totals[spare["type"]] += 1
    by_module = defaultdict(list)
    for item, spare in sorted(plan["placement"].items(), key=lambda pair: pair[1]):
        by_module[spares[spare]["module"]].append(spare)
    with open(arguments.report, "w") as out:
        out.write("ECO on the spare cells\n\n")
        out.write(f"vectors             {vectors} uniform and {vectors} focused a seed\n")
        out.write(f"reach bound         {arguments.reach:g} um to the nearest other pin of every joined net\n")
        out.write(f"registers changed   {len(plan['changed'])}\n")
        for name, pin in plan["changed"]:
            out.write(f"  {name}/{pin}\n")
        out.write(f"registers added     {len(plan['added'])}\n")
        for register in plan["registers"]:
            out.write(f"  {register['name']:56s} on {register['spare']}, chain {register['chain']} after "
                      f"{register['after']}\n")
        out.write(f"\nrectified nets      {len(plan['rectified'])}\n")
        for choice in plan["rectified"]:
            term = " & ".join(("!" if polarity else "") + net for _, net, polarity, _ in choice["term"])
            form = f"{choice['net']} & !({term})" if choice["kind"] == "and_not" else f"{choice['net']} | ({term})"
            out.write(f"  {choice['net']} -> {plan['output_nets'][choice['key']]} = {form}\n")
            out.write(f"      {len(choice['registers'])} registers right, {len(choice['lost'])} rebuilt, loads moved: "
                      + ", ".join(f"{name}/{pin}" for name, pin in choice["loads"]) + "\n")
        out.write(f"\nspares used         {len(plan['placement'])}\n")
        out.write(f"  {'type':10s} {'used':>5s} {'in set':>7s}\n")
        for kind in [SPARE_FLOP] + list(SPARE_LOGIC) + list(SPARE_DELAY):
            out.write(f"  {kind:10s} {used_types[kind]:5d} {totals[kind]:7d}\n")
        out.write("\nspares by module, distance to the nearest other pin of the farthest joined net\n")
        for module in sorted(by_module, key=lambda text: tuple(int(part) for part in text.split("_"))):
            for spare in by_module[module]:
                reach, net = reaches.get(spare, (0.0, None))
                x, y = spares[spare]["position"]
                out.write(f"  {module:5s} {spare:28s} ({x:7.2f}, {y:7.2f}) {reach:6.1f} um  {net}\n")
        out.write(f"\nnets buffered       {len(plan['buffered'])}, each grown by more than "
                  f"{arguments.buffer_span:g} um\n")
        for net, output, spare, grown in plan["buffered"]:
            out.write(f"  {net:28s} -> {spare:24s} -> {output:16s} grown by {grown:6.1f} um\n")
        out.write(f"\nnets touched        {len(plan['touched'])}\n")
        for net in sorted(plan["touched"]):
            out.write(f"  {net}\n")
            for reason in plan["touched"][net]:
                out.write(f"      {reason}\n")


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed spare base")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed spare base")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cell sizes")
    parser.add_argument("--synthesized", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held, NAME=0|1")
    parser.add_argument("--vectors", type=int, default=32768)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--attempts", type=int, default=3, help="patches built, each from four times the vectors")
    parser.add_argument("--reach", type=float, default=90.0,
                        help="largest distance, um, from a used spare to the nearest other pin of a net it joins")
    parser.add_argument("--buffer-span", type=float, default=30.0,
                        help="growth, um, of a net's pin span above which its new loads take a spare buffer")
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--local-radius", type=float, default=20.0,
                        help="distance, um, from the registers to rebuild within which a net serves as a local leaf")
    parser.add_argument("--scan-buffer", action=argparse.BooleanOptionalAction, default=True,
                        help="put a spare buffer on the scan input of each added register")
    parser.add_argument("--pull", type=float, default=1.0,
                        help="weight that draws every gate to the centre of the registers that it serves")
    parser.add_argument("--local-forms", action=argparse.BooleanOptionalAction, default=False,
                        help="offer sums of products of the nets near the registers to rebuild")
    parser.add_argument("--rectify", action=argparse.BooleanOptionalAction, default=True,
                        help="replace shared control nets of the changed cones before copying cones")
    parser.add_argument("--scan-delay", nargs="+", default=["BUFx4"], choices=("BUFx4",) + SPARE_DELAY,
                        help="the spare types of which the nearest free one delays an added flop's scan input")
    parser.add_argument("--logic", help="the patch's logic written over the base's nets, in place of mapped cones")
    parser.add_argument("--scan-report", required=True, help="scan chains of the base, one flop a line in order")
    parser.add_argument("--scan-report-out", required=True, help="chains with the added registers, written")
    parser.add_argument("--tcl", required=True, help="database edits, written (read alone with --check)")
    parser.add_argument("--report", required=True, help="report, written")
    parser.add_argument("--check", action="store_true", help="check the edits and chains given, build nothing")
    arguments = parser.parse_args()

    library = patch.read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value)
    layout = Layout(arguments.def_file, arguments.lef)
    routed = patch.Netlist(arguments.routed)
    routed.link(library)
    synthesized = patch.Netlist(arguments.synthesized)
    synthesized.link(library)
    spares = find_spares(routed, layout)
    for name, spare in spares.items():
        if spare["type"] not in SPARE_SET:
            print(f"eco_spare: note, {name} has type {spare['cell']}, outside the spare set, and is not used")

    if arguments.check:
        failures, _ = check_edits(arguments, library, held, routed, synthesized, layout, spares, arguments.vectors)
        if failures:
            fail(f"CHECK with {arguments.vectors} vectors the patched netlist differs from the synthesized one "
                 f"at {len(failures)} points: " + ", ".join(failures[:10]))
        print(f"eco_spare: the edits pass every check ({arguments.tcl})")
        return

    usable = {name: spare for name, spare in spares.items() if spare["type"] in SPARE_SET}
    if arguments.logic:
        # The logic is read and its places checked before the long work
        logic_places(read_logic(arguments.logic, routed, synthesized, library), usable)
    vectors = arguments.vectors
    for attempt in range(arguments.attempts):
        plan = build(arguments, library, held, routed, synthesized, layout, usable, vectors)
        register_pins_plan(arguments, library, routed, synthesized, layout, usable, plan)
        buffer_long_nets(arguments, routed, layout, usable, plan)
        write_files(arguments, library, routed, layout, usable, plan, vectors)
        failures, reaches = check_edits(arguments, library, held, routed, synthesized, layout, spares, vectors)
        if not failures:
            break
        print(f"eco_spare: with {vectors} vectors the patched netlist differs from the synthesized one at "
              f"{len(failures)} points: " + ", ".join(failures[:10]))
        vectors *= 4
    else:
        fail("no patch agreed with the synthesized netlist")
    write_report(arguments, routed, usable, plan, vectors, reaches)
    counts = defaultdict(int)
    for spare in plan["placement"].values():
        counts[usable[spare]["type"]] += 1
    print(f"eco_spare: {len(plan['changed'])} register inputs changed, {len(plan['added'])} registers added, "
          f"{len(plan['placement'])} spares used: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    print(f"eco_spare: {len(plan['touched'])} nets touched; the patched netlist agrees with the synthesized one on "
          f"{vectors} uniform and {vectors} focused vectors of two other seeds")


if __name__ == "__main__":
    sys.exit(main())
