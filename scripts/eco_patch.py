#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch of a routed netlist
# ============================================================================

import argparse
import gzip
import re
import zlib
from collections import defaultdict

import numpy

# ============================================================================
# Liberty functions
# ============================================================================


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", line):
                    cells[cell]["sequential"] = True
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input" and pin not in cells[cell]["inputs"]:
                        cells[cell]["inputs"].append(pin)
                    if direction == "output":
                        cells[cell]["outputs"].setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def compile_function(text, inputs):
    # Liberty's !, * and + become Python operations on bit vectors
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|']|\d", text)
    position = 0

    def parse_or():
        nonlocal position
        left = parse_xor()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        nonlocal position
        left = parse_and()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        nonlocal position
        left = parse_not()
        while position < len(tokens) and tokens[position] in ("*", "&"):
            position += 1
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        nonlocal position
        if tokens[position] == "!":
            position += 1
            return f"(MASK ^ {parse_not()})"
        if tokens[position] == "(":
            position += 1
            inner = parse_or()
            position += 1
            return inner
        token = tokens[position]
        position += 1
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"pins['{token}']"

    expression = parse_or()
    return expression


# ============================================================================
# Netlists
# ============================================================================


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.read(path)
        self.drivers = {}
        self.loads = defaultdict(list)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                self.declare(head, statement)
            elif head in ("wire", "module", "endmodule"):
                if head == "endmodule" and "(" in statement:
                    self.instance(statement.split(None, 1)[1])
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=")
                self.assigns.append((left.strip(), right.strip()))
            else:
                self.instance(statement)

    def declare(self, kind, statement):
        body = statement.split(None, 1)[1]
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
        names = []
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            for name in match.group(3).split(","):
                name = name.strip()
                for bit in range(min(high, low), max(high, low) + 1):
                    names.append(f"{name}[{bit}]")
        else:
            names = [name.strip() for name in body.split(",")]
        (self.inputs if kind == "input" else self.outputs).extend(names)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_patch: unparsed statement: {statement[:120]}")
        cell, name, body = match.groups()
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                pins[pin] = net
        self.instances[name] = (cell, pins)

    def link(self, library):
        for name in self.inputs:
            self.drivers[name] = ("port", name)
        for name, (cell, pins) in self.instances.items():
            info = library.get(cell)
            if info is None:
                raise SystemExit(f"eco_patch: no Liberty cell {cell} for {name}")
            for pin, net in pins.items():
                if pin in info["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in self.assigns:
            left = left.lstrip("\\").strip()
            right = right.lstrip("\\").strip()
            self.drivers[left] = ("assign", right)
            self.loads[right].append(("assign", left))


# ============================================================================
# Random simulation
# ============================================================================


class Simulation:
    def __init__(self, netlist, library, width, seed, held):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.held = held
        self.values = {}
        self.depths = {}
        self.functions = {}
        self.groups = {}

    # Bits of one bus share a mode in each vector: random, a small number,
    # all zeros, all ones or one hot. Decoders of addresses and counts are
    # then hit often, which uniform vectors would almost never do.
    def source(self, key):
        match = re.match(r"(.*)\[(\d+)\]([^\[]*)$", key)
        group, index = (match.group(1) + match.group(3), int(match.group(2))) if match else (key, 0)
        if group not in self.groups:
            generator = numpy.random.default_rng([self.seed, zlib.crc32(group.encode())])
            self.groups[group] = (generator.integers(0, 100, self.width),
                                  generator.integers(0, 32, self.width),
                                  generator.integers(0, 64, self.width))
        mode, small, hot = self.groups[group]
        generator = numpy.random.default_rng([self.seed, zlib.crc32(key.encode()), 7])
        bits = generator.integers(0, 2, self.width)
        bits = numpy.where(mode < 75, (small >> min(index, 40)) & 1, bits)
        bits = numpy.where(mode < 50, generator.integers(0, 2, self.width), bits)
        bits = numpy.where(mode >= 83, 0, bits)
        bits = numpy.where(mode >= 91, 1, bits)
        bits = numpy.where(mode >= 95, (hot == index).astype(bits.dtype), bits)
        return int.from_bytes(numpy.packbits(bits.astype(numpy.uint8), bitorder="little").tobytes(), "little")

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            text = self.library[cell]["outputs"][pin]
            expression = compile_function(text, self.library[cell]["inputs"])
            self.functions[key] = eval(f"lambda pins, MASK: {expression}")
        return self.functions[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            pending = self.evaluate(current)
            if pending:
                stack.extend(pending)
            else:
                stack.pop()
        return self.values[net]

    def evaluate(self, net):
        if net in ("1'b0", "1'h0"):
            self.values[net] = 0
            return None
        if net in ("1'b1", "1'h1"):
            self.values[net] = self.mask
            return None
        driver = self.netlist.drivers.get(net)
        if driver is None:
            self.values[net] = 0
            return None
        name, pin = driver
        if name == "port":
            self.values[net] = self.held.get(net, None)
            if self.values[net] is None:
                self.values[net] = self.source(f"port:{net}")
            elif self.values[net]:
                self.values[net] = self.mask
            return None
        if name == "assign":
            if pin not in self.values:
                return [pin]
            self.values[net] = self.values[pin]
            self.depths[net] = self.depths.get(pin, 0)
            return None
        cell, pins = self.netlist.instances[name]
        info = self.library[cell]
        if info["sequential"] or info["outputs"][pin] is None:
            # A register's output is its state, named by the instance, so that
            # both netlists see the same value
            state = self.source(name if pin in ("Q", "QN") else f"{name}:{pin}")
            self.values[net] = state ^ self.mask if pin == "QN" else state
            return None
        pending = [pins[p] for p in info["inputs"] if p in pins and pins[p] not in self.values]
        if pending:
            return pending
        inputs = {p: self.values[pins[p]] if p in pins else 0 for p in info["inputs"]}
        self.values[net] = self.function(cell, pin)(inputs, self.mask)
        depth = max([self.depths.get(pins[p], 0) for p in info["inputs"] if p in pins] or [0])
        self.depths[net] = depth if re.match(r"(BUF|HB)", cell) else depth + 1
        return None


# ============================================================================
# Patch
# ============================================================================


def register_pins(library, cell):
    info = library[cell]
    if not info["sequential"]:
        return []
    return [p for p in info["inputs"] if p in ("D", "ENA")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synthesized", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held, NAME=0|1")
    parser.add_argument("--vectors", type=int, default=32768)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--attempts", type=int, default=3, help="patches built, each from four times the vectors")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True, help="database edits, written")
    parser.add_argument("--report", required=True, help="patch report, written")
    parser.add_argument("--scan-report", help="scan chains of the routed netlist, one flop a line in order")
    parser.add_argument("--scan-report-out", help="the same chains with the new registers, written")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value)

    routed = Netlist(arguments.routed)
    routed.link(library)
    synthesized = Netlist(arguments.synthesized)
    synthesized.link(library)

    # A net matched by its signature alone can still differ on vectors that
    # were not drawn, so each patch is checked on vectors of another seed and
    # built again from four times as many vectors until it passes.
    vectors = arguments.vectors
    for attempt in range(arguments.attempts):
        result = build_patch(arguments, library, held, routed, synthesized, vectors)
        if result is not None:
            break
        vectors *= 4
    else:
        raise SystemExit("eco_patch: no patch agreed with the synthesized netlist")
    write_patch(arguments, library, routed, vectors, *result)


def net_signatures(routed, routed_sim):
    # Signatures of every driven net of the routed netlist. Where nets share
    # one, the net with the fewest logic levels above its registers and ports
    # is kept, buffers not counted, and of those the first that no buffer
    # drives. A deeper net of equal signature is more often a function that
    # differs only on vectors that were not drawn, such as a reset ORed with
    # a rare register clear.
    signatures = {}
    for net, (name, pin) in routed.drivers.items():
        value = routed_sim.value(net)
        if name in ("port", "assign"):
            buffer_like = name == "assign"
        else:
            cell = routed.instances[name][0]
            buffer_like = re.match(r"(BUF|HB)", cell) is not None
        rank = (routed_sim.depths.get(net, 0), buffer_like)
        if value not in signatures or rank < signatures[value][1]:
            signatures[value] = (net, rank)
    return signatures


def changed_registers(library, routed, synthesized, routed_sim, synthesized_sim):
    # Register inputs compared by instance name
    changed = []
    added = []
    for name, (cell, pins) in sorted(synthesized.instances.items()):
        if not library[cell]["sequential"]:
            continue
        if name not in routed.instances:
            added.append(name)
            continue
        routed_cell, routed_pins = routed.instances[name]
        for pin in register_pins(library, cell):
            if pin == "SE" or pin not in pins:
                continue
            if synthesized_sim.value(pins[pin]) != routed_sim.value(routed_pins[pin]):
                changed.append((name, pin))

    # Outputs and macro inputs must agree without a patch
    mismatched = []
    for port in synthesized.outputs:
        if port.startswith("scan_out"):
            continue
        net = port
        if synthesized_sim.value(net) != routed_sim.value(port):
            mismatched.append(f"output {port}")
    for name, (cell, pins) in synthesized.instances.items():
        if cell.startswith("fakeregfile") and name in routed.instances:
            routed_pins = routed.instances[name][1]
            for pin, net in pins.items():
                if pin in library[cell]["inputs"] and pin in routed_pins and "clk" not in pin:
                    if synthesized_sim.value(net) != routed_sim.value(routed_pins[pin]):
                        mismatched.append(f"macro pin {name}/{pin}")
    if mismatched:
        raise SystemExit("eco_patch: outputs differ that no register explains: " + ", ".join(mismatched[:10]))
    return changed, added


def copy_cones(prefix, library, routed, synthesized, synthesized_sim, signatures, added, changed):
    mask = synthesized_sim.mask
    new_instances = []       # (name, cell, {pin: net})
    new_nets = []
    mapped = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{prefix}_{kind}_{counter[0]}"

    def map_net(net):
        if net in mapped:
            return mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            value = synthesized_sim.value(current)
            if value in signatures:
                mapped[current] = signatures[value][0]
                stack.pop()
                continue
            if (value ^ mask) in signatures:
                output = new_name("net")
                new_nets.append(output)
                new_instances.append((new_name("cell"), "INVx1_ASAP7_75t_L",
                                      {"A": signatures[value ^ mask][0], "Y": output}))
                mapped[current] = output
                stack.pop()
                continue
            driver = synthesized.drivers.get(current)
            if driver is None or driver[0] in ("port", "assign"):
                raise SystemExit(f"eco_patch: net {current} has no match and no cell to copy")
            name, pin = driver
            cell, pins = synthesized.instances[name]
            if library[cell]["sequential"]:
                if name not in added:
                    raise SystemExit(f"eco_patch: register {name} output has no match")
                output = new_name("net")
                new_nets.append(output)
                mapped[current] = output
                stack.pop()
                continue
            inputs = [pins[p] for p in library[cell]["inputs"] if p in pins]
            pending = [n for n in inputs if n not in mapped]
            if pending:
                stack.extend(pending)
                continue
            connections = {}
            for p, n in pins.items():
                if p in library[cell]["inputs"]:
                    connections[p] = mapped[n]
            for p, n in pins.items():
                if p in library[cell]["outputs"]:
                    output = new_name("net")
                    new_nets.append(output)
                    connections[p] = output
                    mapped[n] = output
            new_instances.append((new_name("cell"), cell, connections))
            stack.pop()
        return mapped[net]

    # New registers first, so that their outputs have nets
    register_outputs = {}
    for name in added:
        cell, pins = synthesized.instances[name]
        for pin, net in pins.items():
            if pin in library[cell]["outputs"]:
                register_outputs[net] = name
                map_net(net)

    reconnect = []
    for name, pin in changed:
        net = synthesized.instances[name][1][pin]
        reconnect.append((name, pin, map_net(net)))

    new_registers = []
    for name in added:
        cell, pins = synthesized.instances[name]
        connections = {}
        clock_reference = None
        for pin, net in pins.items():
            if pin in library[cell]["outputs"]:
                connections[pin] = mapped[net]
            elif pin == "CLK":
                # The same clock as a register of the same unit that shares the RTL clock net
                unit = name.split(".")[0]
                for other, (other_cell, other_pins) in sorted(synthesized.instances.items()):
                    if (other in routed.instances and other.split(".")[0] == unit and
                            other_pins.get("CLK") == net and library[other_cell]["sequential"]):
                        clock_reference = other
                        break
                if clock_reference is None:
                    raise SystemExit(f"eco_patch: no clock reference for {name}")
            else:
                connections[pin] = map_net(net)
        new_registers.append((name, cell, connections, clock_reference))
    return new_instances, new_nets, mapped, new_registers, reconnect


def build_patch(arguments, library, held, routed, synthesized, vectors):
    routed_sim = Simulation(routed, library, vectors, arguments.seed, held)
    synthesized_sim = Simulation(synthesized, library, vectors, arguments.seed, held)
    signatures = net_signatures(routed, routed_sim)
    changed, added = changed_registers(library, routed, synthesized, routed_sim, synthesized_sim)
    new_instances, new_nets, mapped, new_registers, reconnect = copy_cones(
        arguments.prefix, library, routed, synthesized, synthesized_sim, signatures, added, changed)

    # ------------------------------------------------------------------------
    # Sweep of the cells that no longer drive a load
    # ------------------------------------------------------------------------

    load_count = defaultdict(int)
    for net, loads in routed.loads.items():
        load_count[net] = len(loads)
    for name, pin, _ in reconnect:
        load_count[routed.instances[name][1][pin]] -= 1
    for _, _, connections in new_instances:
        for pin, net in connections.items():
            load_count[net] += 1
    for _, cell, connections, _ in new_registers:
        for pin, net in connections.items():
            if pin in library[cell]["inputs"]:
                load_count[net] += 1
    ports = set(routed.outputs)
    removed = []
    work = [routed.instances[name][1][pin] for name, pin, _ in reconnect]
    while work:
        net = work.pop()
        if load_count[net] > 0 or net in ports:
            continue
        driver = routed.drivers.get(net)
        if driver is None or driver[0] in ("port", "assign"):
            continue
        name, _ = driver
        if name in removed:
            continue
        cell, pins = routed.instances[name]
        info = library[cell]
        if info["sequential"] or cell.startswith(("ICG", "fakeregfile")):
            continue
        if any(load_count[n] > 0 or n in ports for p, n in pins.items() if p in info["outputs"]):
            continue
        removed.append(name)
        for p, n in pins.items():
            if p in info["inputs"]:
                load_count[n] -= 1
                work.append(n)

    # ------------------------------------------------------------------------
    # Patched netlist against the synthesized one, with other vectors
    # ------------------------------------------------------------------------

    patched = Netlist.__new__(Netlist)
    patched.inputs = routed.inputs
    patched.outputs = routed.outputs
    patched.assigns = routed.assigns
    patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in routed.instances.items()
                         if name not in removed}
    patched.drivers = {}
    patched.loads = defaultdict(list)
    for name, cell, connections in new_instances:
        patched.instances[name] = (cell, dict(connections))
    for name, cell, connections, reference in new_registers:
        pins = dict(connections)
        pins["CLK"] = routed.instances[reference][1]["CLK"]
        patched.instances[name] = (cell, pins)
    for name, pin, net in reconnect:
        patched.instances[name][1][pin] = net
    patched.link(library)
    failures = []
    for check_seed in (arguments.seed + 1, arguments.seed + 2):
        failures += compare_netlists(library, held, vectors, check_seed, synthesized, patched)
    if failures:
        print(f"eco_patch: with {vectors} vectors the patched netlist differs from the synthesized one at "
              f"{len(failures)} points: " + ", ".join(failures[:10]))
        return None
    with open(arguments.report + ".map", "w") as out:
        for net, target in sorted(mapped.items()):
            out.write(f"{net} {target}\n")
    return added, changed, new_instances, new_nets, new_registers, reconnect, removed


def compare_netlists(library, held, vectors, seed, synthesized, patched, simulation=None):
    simulation = simulation or Simulation
    check_patched = simulation(patched, library, vectors, seed, held)
    check_synthesized = simulation(synthesized, library, vectors, seed, held)
    failures = []
    for name, (cell, pins) in sorted(synthesized.instances.items()):
        if not library[cell]["sequential"] and not cell.startswith("fakeregfile"):
            continue
        for pin in register_pins(library, cell) if library[cell]["sequential"] else \
                [p for p in pins if p in library[cell]["inputs"] and "clk" not in p]:
            if check_synthesized.value(pins[pin]) != check_patched.value(patched.instances[name][1][pin]):
                failures.append(f"{name}/{pin}")
    for port in synthesized.outputs:
        if not port.startswith("scan_out") and check_synthesized.value(port) != check_patched.value(port):
            failures.append(f"output {port}")
    return failures


def write_patch(arguments, library, routed, vectors, added, changed, new_instances, new_nets,
                new_registers, reconnect, removed):

    # ------------------------------------------------------------------------
    # Database edits
    # ------------------------------------------------------------------------

    def tcl_name(text):
        return "{" + text + "}"

    # New registers become scan flops and join the chain of their clock
    # reference, right after it, so that scan stays full
    scan_link = None
    if arguments.scan_report:
        chains = [line.split() for line in open(arguments.scan_report) if line.strip()]
        names = [name.replace("\\", "") for _, name in chains]
        reference = new_registers[0][3]
        position = names.index(reference)
        if position + 1 >= len(chains) or chains[position + 1][0] != chains[position][0]:
            raise SystemExit(f"eco_patch: {reference} ends its chain")
        following = names[position + 1]
        scan_enable = routed.instances[reference][1]["SE"]
        scan_input = routed.instances[following][1]["SI"]
        scanned = []
        for name, cell, connections, clock_reference in new_registers:
            cell = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", cell)
            connections = dict(connections)
            connections["SE"] = scan_enable
            connections["SI"] = scan_input
            scan_input = connections["QN"]
            scanned.append((name, cell, connections, clock_reference))
        new_registers = scanned
        scan_link = (following, scan_input)
        with open(arguments.scan_report_out, "w") as out:
            for index, (chain, name) in enumerate(chains):
                out.write(f"{chain} {name}\n")
                if index == position:
                    for new_name_, _, _, _ in new_registers:
                        escaped = new_name_.replace("[", "\\[").replace("]", "\\]")
                        out.write(f"{chain} {escaped}\n")

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py: database edits of the functional patch\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("set db [ord::get_db]\n")
        out.write("set eco_instances {}\n")
        out.write("set eco_nets {}\n")
        out.write("set eco_clock_references {}\n")
        out.write("set eco_touched_nets {}\n\n")
        out.write("proc eco_net {block name} {\n")
        out.write("  set net [$block findNet $name]\n")
        out.write("  if {$net eq \"NULL\"} { error \"ECO: net $name not found\" }\n")
        out.write("  return $net\n}\n\n")
        out.write("# Nets\n")
        for net in new_nets:
            out.write(f"lappend eco_nets [odb::dbNet_create $block {tcl_name(net)}]\n")
        out.write("\n# Cells of the copied cones\n")
        for name, cell, connections in new_instances:
            out.write(f"set instance [odb::dbInst_create $block [$db findMaster {cell}] {tcl_name(name)}]\n")
            out.write("lappend eco_instances $instance\n")
            for pin, net in sorted(connections.items()):
                out.write(f"[$instance findITerm {pin}] connect [eco_net $block {tcl_name(net)}]\n")
                out.write(f"lappend eco_touched_nets {tcl_name(net)}\n")
        out.write("\n# New registers\n")
        for name, cell, connections, reference in new_registers:
            # The database keeps the brackets of a register's name escaped, as
            # read from the netlist, and so must a new one
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            out.write(f"set instance [odb::dbInst_create $block [$db findMaster {cell}] {tcl_name(escaped)}]\n")
            out.write("lappend eco_instances $instance\n")
            for pin, net in sorted(connections.items()):
                out.write(f"[$instance findITerm {pin}] connect [eco_net $block {tcl_name(net)}]\n")
                out.write(f"lappend eco_touched_nets {tcl_name(net)}\n")
            out.write(f"set clock [[[$block findInst {tcl_name(reference)}] findITerm CLK] getNet]\n")
            out.write("[$instance findITerm CLK] connect $clock\n")
            out.write(f"lappend eco_clock_references [list $instance [$block findInst {tcl_name(reference)}]]\n")
        if scan_link:
            following, net = scan_link
            out.write("\n# Scan chain through the new registers\n")
            out.write(f"set iterm [[$block findInst {tcl_name(following)}] findITerm SI]\n")
            out.write("lappend eco_touched_nets [[$iterm getNet] getName]\n")
            out.write("$iterm disconnect\n")
            out.write(f"$iterm connect [eco_net $block {tcl_name(net)}]\n")
            out.write(f"lappend eco_touched_nets {tcl_name(net)}\n")
        out.write("\n# Changed register inputs\n")
        for name, pin, net in reconnect:
            out.write(f"set iterm [[$block findInst {tcl_name(name)}] findITerm {pin}]\n")
            out.write("lappend eco_touched_nets [[$iterm getNet] getName]\n")
            out.write("$iterm disconnect\n")
            out.write(f"$iterm connect [eco_net $block {tcl_name(net)}]\n")
        out.write("\n# Cells without loads\n")
        out.write("set eco_removed {}\n")
        for name in removed:
            out.write(f"set instance [$block findInst {tcl_name(name)}]\n")
            out.write("lappend eco_removed [$instance getName]\n")
            out.write("foreach iterm [$instance getITerms] {\n")
            out.write("  if {[$iterm getNet] ne \"NULL\" && [[$iterm getNet] getSigType] eq \"SIGNAL\"} {\n")
            out.write("    lappend eco_touched_nets [[$iterm getNet] getName]\n  }\n}\n")
            out.write("odb::dbInst_destroy $instance\n")

    with open(arguments.report, "w") as out:
        out.write(f"vectors            {vectors}\n")
        out.write(f"registers added    {len(added)}\n")
        for name in added:
            out.write(f"  added    {name}\n")
        out.write(f"inputs changed     {len(changed)}\n")
        for name, pin in changed:
            out.write(f"  changed  {name}/{pin}\n")
        out.write(f"cells copied       {len(new_instances)}\n")
        cells = defaultdict(int)
        for _, cell, _ in new_instances:
            cells[cell] += 1
        for cell, count in sorted(cells.items()):
            out.write(f"  {cell:28s} {count}\n")
        out.write(f"cells removed      {len(removed)}\n")
        for name in removed:
            out.write(f"  removed  {name} {routed.instances[name][0]}\n")
    print(f"eco_patch: patched netlist agrees with the synthesized one on {vectors} vectors of two other seeds")
    print(f"eco_patch: {len(added)} registers added, {len(changed)} inputs changed, "
          f"{len(new_instances)} cells copied, {len(removed)} removed")


if __name__ == "__main__":
    main()
