#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : power of a layout by group, unit and component
# ============================================================================

import argparse
import csv
import os
import re
import sys
import textwrap
import time
import tomllib
from collections import Counter, defaultdict
from decimal import Decimal

# ============================================================================
# Names
# ============================================================================

# Units of the design by the leading part of an instance name
UNITS = [
    ("ingress", "Ingress", r"^g_input\[\d+\]\."),
    ("banks", "Banks and update queues", r"^g_bank\[\d+\]\."),
    ("request_matrix", "Request matrix", r"^u_request_matrix\."),
    ("matcher", "Matcher", r"^u_matcher\."),
    ("egress", "Egress", r"^u_(egress_credit|grant_egress)\."),
    ("cell_bus", "Cell bus", r"^u_cell_bus_(west|east)\."),
    ("control", "Control and APB", r"^u_(apb_bridge|control_registers|slot_timer|\w+_sync)\."),
]

# Output ports of each unit. The scan outputs belong to no unit.
PORT_UNITS = [
    ("ingress", r"^req_"),
    ("egress", r"^(grant_|credit_)"),
    ("cell_bus", r"^cell_bus_"),
    ("control", r"^apb_"),
]

# Rows of the unit table that are no unit of the design
SRAM_LIBERTY = "sram_liberty"
SRAM_ASSUMED = "sram_assumed"
CLOCK_TRUNK = "clock_trunk"
UNASSIGNED = "unassigned"
UNIT_ROWS = [key for key, _, _ in UNITS[:2]] + [SRAM_LIBERTY, SRAM_ASSUMED] + \
            [key for key, _, _ in UNITS[2:]] + [CLOCK_TRUNK, UNASSIGNED]
UNIT_LABELS = dict((key, label) for key, label, _ in UNITS)
UNIT_LABELS.update({
    SRAM_LIBERTY: "Bank SRAMs, Liberty",
    SRAM_ASSUMED: "Bank SRAMs, assumed by the configuration",
    CLOCK_TRUNK: "Clock trunk",
    UNASSIGNED: "Unassigned",
})

# Instances that the layout adds, by the name that each step gives
REPAIR_NAMES = r"^((load_slew|max_cap|input|output)\d+|sram_input_\d+|scan_(in|out)_\d+_buffer)$"
HOLD_NAMES = r"^hold\d+$"
BUFFER_MASTERS = r"^(BUF|INV|CKINV|HB)"

GROUP_ROWS = [
    ("clock", "Clock tree buffers and gates"),
    ("register_clock", "Register clock pins"),
    ("register_other", "Other register power"),
    ("register", "Registers"),
    ("combinational", "Combinational logic"),
    ("repair", "Repair buffers"),
    ("hold", "Hold buffers"),
    (SRAM_LIBERTY, "SRAMs, Liberty"),
    (SRAM_ASSUMED, "SRAMs, assumed by the configuration"),
]

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PIN_HEADER = ["instance", "cell", "internal_w", "clock_pin_internal_w"]
COMPONENTS = ["internal", "switching", "leakage"]

# Tables are written in mW to 0.1 uW. The total row adds the written values,
# and with a dozen rows it stays within 0.001 mW of the power table's total.
DIGITS = Decimal("0.0001")
TOLERANCE_MW = 0.001


class BreakdownError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def open_input(path, what):
    if not path or not os.path.isfile(path):
        raise BreakdownError(f"missing {what} '{path}'")
    return open(path)


# ============================================================================
# Inputs
# ============================================================================

def read_power(path):
    rows = {}
    with open_input(path, "power table") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise BreakdownError(f"{path}: header is not {' '.join(POWER_HEADER)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed row '{line.strip()}'")
            internal, switching, leakage, total = values
            if min(values) < 0 or abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                raise BreakdownError(f"{path}:{number}: components do not add up to the total")
            if fields[0] in rows:
                raise BreakdownError(f"{path}:{number}: second row of {fields[0]}")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise BreakdownError(f"{path}: no rows")
    return rows


def read_clock_pins(path):
    rows = {}
    with open_input(path, "clock-pin table") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != CLOCK_PIN_HEADER:
            raise BreakdownError(f"{path}: header is not {' '.join(CLOCK_PIN_HEADER)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 4:
                    raise ValueError
                internal, clock_pin = float(fields[2]), float(fields[3])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed row '{line.strip()}'")
            if clock_pin < 0:
                raise BreakdownError(f"{path}:{number}: negative clock-pin power")
            rows[fields[0]] = (internal, clock_pin)
    if not rows:
        raise BreakdownError(f"{path}: no rows")
    return rows


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open_input(path, "LEF") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "pins": {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in master["pins"]:
                        pin = None
    if not masters:
        raise BreakdownError("no MACRO read from the LEF files")
    return masters


def read_def(path):
    components = {}
    ports = {}
    nets = []
    section = None
    net = None
    port = None
    with open_input(path, "DEF") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                net = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[plain(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = plain(words[1])
                    ports[port] = "INPUT"
                if port and "DIRECTION" in words[:-1]:
                    ports[port] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    nets.append(net)
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                elif net is not None and words[0] == "(":
                    text = line
                else:
                    net = None
                    continue
                body = re.split(r"(^|\s)[+;]", text)[0]
                net.extend((plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body))
                if re.search(r"(^|\s)[+;]", text):
                    net = None
    if not components or not nets:
        raise BreakdownError(f"{path}: no COMPONENTS or NETS section")
    return components, ports, nets


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, components, ports, nets, masters):
        self.components = components
        self.masters = masters
        missing = sorted(set(components.values()) - set(masters))
        if missing:
            raise BreakdownError(f"no LEF for {len(missing)} cells, such as {', '.join(missing[:3])}")
        self.output_nets = defaultdict(list)
        self.input_net = {}
        self.drivers = []
        self.sinks = []
        for number, pins in enumerate(nets):
            driver = None
            sinks = []
            for inst, pin in pins:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        driver = ("PIN", pin)
                    else:
                        sinks.append(("PIN", pin))
                    continue
                master = components.get(inst)
                if master is None:
                    raise BreakdownError(f"net {number} of the DEF names an unknown instance {inst}")
                definition = masters[master]["pins"].get(pin)
                if definition is None:
                    raise BreakdownError(f"{master} of {inst} has no pin {pin} in the LEF")
                if definition["direction"] == "OUTPUT":
                    driver = (inst, pin)
                    self.output_nets[inst].append(number)
                else:
                    sinks.append((inst, pin))
                    self.input_net[(inst, pin)] = number
            self.drivers.append(driver)
            self.sinks.append(sinks)

    def pins(self, inst):
        return self.masters[self.components[inst]]["pins"]

    def is_macro(self, inst):
        return self.masters[self.components[inst]]["class"] == "BLOCK"

    def is_physical(self, inst):
        return all(pin["use"] in ("POWER", "GROUND") for pin in self.pins(inst).values())

    def clock_pins(self, inst):
        return [name for name, pin in self.pins(inst).items() if pin["direction"] == "INPUT" and
                (pin["use"] == "CLOCK" or (self.is_macro(inst) and name.lower().endswith("clk")))]

    def is_clock_gate(self, inst):
        return bool(self.clock_pins(inst)) and "GCLK" in self.pins(inst)

    def is_register(self, inst):
        return not self.is_macro(inst) and bool(self.clock_pins(inst)) and not self.is_clock_gate(inst)

    def is_buffer(self, inst):
        return bool(re.match(BUFFER_MASTERS, self.components[inst]))

    def signal_input(self, inst):
        for name, pin in self.pins(inst).items():
            if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND"):
                return name
        return None


# ============================================================================
# Clock network
# ============================================================================

# The network is walked back from every clock pin of a register, SRAM or
# clock gate, through buffers, inverters and the gates themselves, then forward
# again from there. The second walk finds the buffers that an ECO left without
# a load.
def clock_network(netlist, cells):
    network = set()
    pending = []
    for inst in cells:
        if netlist.is_register(inst) or netlist.is_macro(inst) or netlist.is_clock_gate(inst):
            pending.extend((inst, pin) for pin in netlist.clock_pins(inst))
    while pending:
        number = netlist.input_net.get(pending.pop())
        if number is None or netlist.drivers[number] is None:
            continue
        driver, _ = netlist.drivers[number]
        if driver == "PIN" or driver in network:
            continue
        if netlist.is_clock_gate(driver):
            network.add(driver)
            pending.extend((driver, pin) for pin in netlist.clock_pins(driver))
        elif netlist.is_buffer(driver):
            network.add(driver)
            pending.append((driver, netlist.signal_input(driver)))

    following = list(network)
    while following:
        for number in netlist.output_nets[following.pop()]:
            for sink, pin in netlist.sinks[number]:
                if sink == "PIN" or sink in network:
                    continue
                if (netlist.is_clock_gate(sink) and pin in netlist.clock_pins(sink)) or netlist.is_buffer(sink):
                    network.add(sink)
                    following.append(sink)
    return network


def clock_leaves(netlist, network):
    leaves = {}
    for inst in network:
        if netlist.is_clock_gate(inst):
            continue
        sinks = [sink for number in netlist.output_nets[inst] for sink, _ in netlist.sinks[number]]
        if not any(sink in network for sink in sinks):
            leaves[inst] = sinks
    return leaves


def cell_group(netlist, network, name):
    if netlist.is_macro(name):
        return SRAM_LIBERTY
    if netlist.is_register(name):
        return "register"
    if name in network:
        return "clock"
    if re.match(HOLD_NAMES, name):
        return "hold"
    if re.match(REPAIR_NAMES, name):
        return "repair"
    return "combinational"


# ============================================================================
# Units
# ============================================================================

UNIT_PATTERNS = [(key, re.compile(pattern)) for key, _, pattern in UNITS]


def unit_by_name(name):
    for key, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return key
    return None


def port_unit(name):
    for key, pattern in PORT_UNITS:
        if re.match(pattern, name):
            return key
    return None


def majority(counts, order):
    if not counts:
        return None, False
    best = max(counts.values())
    winners = [key for key in order if counts.get(key) == best]
    return winners[0], len(winners) > 1


# Each cell without a unit of its own takes the unit of the named cells and
# ports that its output reaches first, going forward through other such cells.
# The reached ends are kept as bit sets, so that an end reached along several
# paths counts once.
def assign_by_connectivity(netlist, free, anchors):
    order = [key for key, _, _ in UNITS]
    ranked = sorted(anchors, key=lambda end: (order.index(anchors[end]), str(end)))
    bit = {end: 1 << index for index, end in enumerate(ranked)}
    masks = defaultdict(int)
    for end in ranked:
        masks[anchors[end]] |= bit[end]

    def targets(inst):
        return [("PIN", pin) if sink == "PIN" else sink
                for number in netlist.output_nets[inst] for sink, pin in netlist.sinks[number]]

    free_set = set(free)
    reached = {}
    loops = 0
    for start in free:
        if start in reached:
            continue
        stack = [[start, targets(start), 0]]
        bits = {start: 0}
        while stack:
            inst, following, index = stack[-1]
            if index == len(following):
                stack.pop()
                reached[inst] = bits.pop(inst)
                if stack:
                    bits[stack[-1][0]] |= reached[inst]
                continue
            stack[-1][2] += 1
            target = following[index]
            if target in bit:
                bits[inst] |= bit[target]
            elif target in reached:
                bits[inst] |= reached[target]
            elif target in bits:
                loops += 1
            elif target in free_set:
                bits[target] = 0
                stack.append([target, targets(target), 0])

    units = {}
    ties = 0
    for inst in free:
        counts = {unit: (reached[inst] & mask).bit_count() for unit, mask in masks.items()}
        unit, tied = majority({unit: count for unit, count in counts.items() if count}, order)
        units[inst] = unit
        ties += tied
    return units, ties, loops


# ============================================================================
# Tables
# ============================================================================

def new_row():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}


def add(row, values, cells=1):
    row["cells"] += cells
    for key, value in zip(COMPONENTS + ["total"], values):
        row[key] += value * 1e3


def rounded(value):
    return Decimal(repr(value)).quantize(DIGITS)


def finish_table(rows, reference, name):
    written = []
    for key, label, row in rows:
        written.append([label, row["cells"]] + [rounded(row[column]) for column in COMPONENTS + ["total"]])
    total = ["Total", sum(entry[1] for entry in written)]
    for column in range(2, 6):
        total.append(sum((entry[column] for entry in written), Decimal(0)))
    exact = sum(row["total"] for _, _, row in rows)
    for figure, what in ((exact, "sum of its rows"), (float(total[5]), "written total")):
        if abs(figure - reference) > TOLERANCE_MW:
            raise BreakdownError(f"{name} table: {what} {figure:.4f} mW differs from the power table's "
                                 f"{reference:.4f} mW by more than {TOLERANCE_MW} mW")
    return written + [total]


def write_csv(path, header, table):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        for entry in table:
            writer.writerow([str(value) for value in entry])


def rst_table(header, table, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for entry in [header] + table:
        cells = [str(value) for value in entry]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines


def text_table(header, table):
    widths = [max(len(str(entry[column])) for entry in [header] + table) for column in range(len(header))]
    lines = []
    for entry in [header] + table:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(entry)]
        lines.append("  ".join(cells))
    return lines


# ============================================================================
# Main
# ============================================================================

def breakdown(options):
    started = time.time()
    power = read_power(options.power)
    masters = read_lefs(options.lef)
    components, ports, nets = read_def(options.def_file)
    netlist = Netlist(components, ports, nets, masters)

    absent = [name for name in power if name not in components]
    if absent:
        raise BreakdownError(f"{len(absent)} instances of the power table are not in the DEF, such as "
                             f"{', '.join(absent[:3])}")
    unpriced = [name for name in components if name not in power and not netlist.is_physical(name)]
    if unpriced:
        raise BreakdownError(f"{len(unpriced)} cells of the DEF have no row in the power table, such as "
                             f"{', '.join(unpriced[:3])}")

    assumed_mw = {}
    if options.limits:
        with open_input(options.limits, "limits file") as stream:
            try:
                limits = tomllib.loads(stream.read())
            except tomllib.TOMLDecodeError as error:
                raise BreakdownError(f"{options.limits}: {error}")
        assumed_mw = limits.get("power", {}).get("macro_mw", {})

    # Cells by kind
    cells = [name for name in power if not netlist.is_physical(name)]
    physical = [name for name in power if netlist.is_physical(name)]
    physical_mw = sum(power[name][1][3] for name in physical) * 1e3
    network = clock_network(netlist, cells)
    leaves = clock_leaves(netlist, network)
    macros = [name for name in cells if netlist.is_macro(name)]
    registers = [name for name in cells if netlist.is_register(name)]
    unknown_macros = sorted(set(components[name] for name in macros) - set(assumed_mw))
    if options.limits and unknown_macros:
        raise BreakdownError(f"{options.limits} gives no assumed power of {', '.join(unknown_macros)}")
    assumed_total = sum(assumed_mw.get(components[name], 0.0) for name in macros)
    reference = sum(values[3] for _, values in power.values()) * 1e3 + assumed_total

    clock_pins = read_clock_pins(options.clock_pins) if options.clock_pins else None
    if clock_pins is not None:
        missing = [name for name in registers if name not in clock_pins]
        if missing:
            raise BreakdownError(f"{len(missing)} registers have no row in {options.clock_pins}, such as "
                                 f"{', '.join(missing[:3])}")

    # Groups
    groups = {key: new_row() for key, _ in GROUP_ROWS}
    kind = {}
    for name in cells:
        values = power[name][1]
        kind[name] = cell_group(netlist, network, name)
        if kind[name] == "register" and clock_pins is not None:
            clock_pin = clock_pins[name][1]
            add(groups["register_clock"], [clock_pin, 0.0, 0.0, clock_pin])
            add(groups["register_other"], [values[0] - clock_pin, values[1], values[2], values[3] - clock_pin], 0)
        else:
            add(groups[kind[name]], values)
    for name in macros:
        add(groups[SRAM_ASSUMED], [0.0, 0.0, 0.0, assumed_mw.get(components[name], 0.0) * 1e-3], 0)
    skipped = {"register"} if clock_pins is not None else {"register_clock", "register_other"}
    if not options.limits:
        skipped.add(SRAM_ASSUMED)
    group_rows = [(key, label, groups[key]) for key, label in GROUP_ROWS if key not in skipped]

    # Units: own name, clock leaves by their sinks, the rest by connectivity
    units = {}
    for name in cells:
        if netlist.is_macro(name):
            units[name] = SRAM_LIBERTY
        elif unit_by_name(name):
            units[name] = unit_by_name(name)
    order = [key for key, _, _ in UNITS]
    loadless = 0
    for name in network:
        if name in units:
            continue
        counts = Counter(unit_by_name(sink) for sink in leaves.get(name, []) if unit_by_name(sink))
        units[name] = majority(counts, order)[0] or CLOCK_TRUNK
        loadless += name in leaves and not leaves[name]
    anchors = {name: unit_by_name(name) for name in cells if unit_by_name(name)}
    anchors.update({("PIN", port): port_unit(port) for port, direction in ports.items()
                    if direction == "OUTPUT" and port_unit(port)})
    free = [name for name in cells if name not in units]
    connected, ties, loops = assign_by_connectivity(netlist, free, anchors)
    assigned = Counter()
    for name in free:
        units[name] = connected[name] or UNASSIGNED
        if connected[name]:
            assigned[connected[name]] += 1

    if options.cells:
        with open(options.cells, "w") as stream:
            stream.write("instance\tcell\tgroup\tunit\tby\n")
            for name in cells:
                how = "connectivity" if name in connected else "trunk" if units[name] == CLOCK_TRUNK else \
                    "sinks" if name in leaves else "name"
                stream.write(f"{name}\t{components[name]}\t{kind[name]}\t{units[name]}\t{how}\n")

    rows = {key: new_row() for key in UNIT_ROWS}
    for name in cells:
        add(rows[units[name]], power[name][1])
    for name in macros:
        add(rows[SRAM_ASSUMED], [0.0, 0.0, 0.0, assumed_mw.get(components[name], 0.0) * 1e-3], 0)
    unit_rows = [(key, UNIT_LABELS[key], rows[key]) for key in UNIT_ROWS
                 if key != SRAM_ASSUMED or options.limits]

    # Components of standard cells and SRAMs
    kinds = {"cells": new_row(), "macros": new_row()}
    for name in cells:
        add(kinds["macros" if netlist.is_macro(name) else "cells"], power[name][1])
    component_rows = [(column.capitalize(), kinds["cells"][column], kinds["macros"][column])
                      for column in COMPONENTS]
    if options.limits:
        component_rows.append(("Assumed by the configuration", 0.0, assumed_total))

    # Written tables
    number_header = ["Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]
    group_table = finish_table(group_rows, reference, "group")
    unit_table = finish_table(unit_rows, reference, "unit")
    for entry, (key, _, _) in zip(unit_table, unit_rows):
        entry.insert(2, assigned[key])
    unit_table[-1].insert(2, sum(assigned.values()))
    component_table = []
    for label, standard, macro in component_rows:
        component_table.append([label, rounded(standard), rounded(macro), rounded(standard + macro)])
    component_table.append(["Total"] + [sum((entry[column] for entry in component_table), Decimal(0))
                                        for column in range(1, 4)])
    if abs(float(component_table[-1][3]) - reference) > TOLERANCE_MW:
        raise BreakdownError(f"component table: written total {component_table[-1][3]} mW differs from the power "
                             f"table's {reference:.4f} mW by more than {TOLERANCE_MW} mW")

    os.makedirs(options.out, exist_ok=True)
    group_header = ["Group"] + number_header
    unit_header = ["Unit", "Cells", "By connectivity"] + number_header[1:]
    component_header = ["Component", "Standard cells (mW)", "SRAMs (mW)", "Total (mW)"]
    write_csv(os.path.join(options.out, "groups.csv"), group_header, group_table)
    write_csv(os.path.join(options.out, "units.csv"), unit_header, unit_table)
    write_csv(os.path.join(options.out, "components.csv"), component_header, component_table)

    # Notes
    flops = len(registers)
    notes = [
        f"Power table {os.path.abspath(options.power)}, {len(power)} rows, {len(cells)} cells with power "
        f"and {len(physical)} taps, fillers and decaps ({physical_mw:.4f} mW), left out of the tables.",
        f"Connectivity from {os.path.abspath(options.def_file)}.",
        f"Total {reference:.4f} mW, of which {assumed_total:.4f} mW is the SRAM power assumed by "
        f"{os.path.abspath(options.limits)}." if options.limits else
        f"Total {reference:.4f} mW. No limits file was given, so no assumed SRAM power is added.",
    ]
    if clock_pins is not None:
        rerun = sum(clock_pins[name][0] for name in registers) * 1e3
        table = sum(power[name][1][0] for name in registers) * 1e3
        notes.append(f"Register clock pins from {os.path.abspath(options.clock_pins)}. The {flops} registers are "
                     f"counted on that row. Their internal power in that run is {rerun:.4f} mW against "
                     f"{table:.4f} mW in the power table.")
    else:
        notes.append(f"No clock-pin table was given, so the {flops} registers are one row.")
    notes.append(f"{len(network)} cells form the clock network. Of its buffers, {len(leaves) - loadless} drive "
                 f"no other clock buffer or gate and take the unit of their sinks, and the {loadless} that drive "
                 f"nothing count with the trunk.")
    notes.append(f"{sum(assigned.values())} cells were assigned to a unit by connectivity ({ties} by a tie, "
                 f"broken in the order of the unit table), and {rows[UNASSIGNED]['cells']} stayed unassigned because "
                 f"their outputs reach no register, SRAM, clock gate or output port of a unit.")
    if loops:
        notes.append(f"{loops} connections closed a loop of cells without a unit and were not followed.")

    title = "Power breakdown" + (f": {options.label}" if options.label else "")
    lines = [title, "=" * len(title), ""]
    lines += textwrap.wrap(" ".join(notes), 79, break_long_words=False, break_on_hyphens=False) + [""]
    sections = [
        ("By group", "The power of every cell is given by group below.", group_header, group_table,
         [34, 10, 14, 14, 14, 14]),
        ("By unit", "The power of every cell is given by unit below. The third column counts the cells of each "
         "row that were assigned by connectivity.", unit_header, unit_table, [30, 8, 12, 12, 12, 12, 12]),
        ("By component", "The power of standard cells and SRAMs is given by component below.", component_header,
         component_table, [34, 22, 22, 22]),
    ]
    for number, (heading, sentence, header, table, widths) in enumerate(sections, 1):
        heading = f"{number}. {heading}"
        lines += [heading, "-" * len(heading), "", sentence, ""] + rst_table(header, table, widths) + [""]
    with open(os.path.join(options.out, "power_breakdown.rst"), "w") as stream:
        stream.write("\n".join(lines))

    print(title)
    for note in notes:
        print(f"note: {note}")
    for heading, _, header, table, _ in sections:
        print()
        print("\n".join(text_table(header, table)))
    print()
    print(f"power_breakdown: PASS, tables in {os.path.abspath(options.out)} ({time.time() - started:.1f} s)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="power table, one row per leaf instance")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--clock-pins", help="clock-pin internal power of every register")
    parser.add_argument("--limits", help="limits file with the assumed power of each macro")
    parser.add_argument("--label", help="name of the run, printed in the titles")
    parser.add_argument("--cells", help="table of every cell's group and unit, written if named")
    parser.add_argument("--out", required=True, help="folder of the written tables")
    options = parser.parse_args()
    try:
        breakdown(options)
    except BreakdownError as error:
        print(f"power_breakdown: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
