#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import re
import sys

UTILIZATION_BAND = 2.0
OUTLINE_TOLERANCE = 0.001
MIN_ROW_PIECE = 14.0
CHAINS = 16
CORE_CHAINS = 15

# Expected edge and pin layers of each port group
PIN_RULES = [
    (r"^(req_valid|req_ready|req_data|grant_valid|grant_data)\[", "top", {"M5", "M7"}),
    (r"^credit_return\[", "bottom", {"M5", "M7"}),
    (r"^(apb_|scan_|core_clk|apb_clk|core_rst_n|apb_rst_n)", "bottom", {"M5", "M7"}),
    (r"^cell_bus_in\[", "left", {"M4", "M6"}),
    (r"^cell_bus_out\[", "right", {"M4", "M6"}),
]

# Supply straps: rails, the straps over the SRAMs and the M9 straps
SUPPLY_LAYERS = {"M1", "M2", "M5", "M8", "M9"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special": [], "macros": []}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / units for value in die.groups()]

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        _, x, y, count_x, _, step_x, _ = match.groups()
        design["rows"].append((int(x) / units, int(y) / units, (int(x) + int(count_x) * int(step_x)) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4), place.group(1))
        design["components"][unescape(name)] = (master, location)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if layer and place:
            design["pins"][unescape(match.group(1))] = (layer.group(1), int(place.group(2)) / units,
                                                         int(place.group(3)) / units)
        else:
            design["pins"][unescape(match.group(1))] = None

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            design["nets"][unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in terms]

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"(?:NEW|ROUTED)\s+(\S+)\s+(\d+)\s+\+ SHAPE (\S+)\s+\( (-?\d+) (-?\d+) \)"
                                 r"\s+\( (\S+) (\S+) \)", section.group(1)):
            layer, width, shape, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length = max(abs(int(x2) - int(x1)), abs(int(y2) - int(y1))) / units
            design["special"].append((layer, int(width) / units, shape, length))
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def utilization(design, masters, failures):
    core_rows = design["rows"]
    row_height = 0.27
    left = min(row[0] for row in core_rows)
    right = max(row[2] for row in core_rows)
    bottom = min(row[1] for row in core_rows)
    top = max(row[1] for row in core_rows) + row_height
    core_area = (right - left) * (top - bottom)
    used = 0.0
    for name, (master, location) in design["components"].items():
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        if master not in masters:
            failures.append(f"no size for cell {master}")
            continue
        width, height = masters[master]
        used += width * height
    return 100.0 * used / core_area, right - left, top - bottom


# Starting utilization counts cells after the scan swap, taps and macros at the
# start of placement. The placed figure, with the repairs, is only reported.
def check_outline(design, settings, failures):
    die = [float(value) for value in settings["DIE_AREA"].split()]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    row_height = 0.27
    rows = design["rows"]
    placed_core = [min(row[0] for row in rows), min(row[1] for row in rows),
                   max(row[2] for row in rows), max(row[1] for row in rows) + row_height]
    print("die {:.3f} {:.3f} {:.3f} {:.3f}, core {:.3f} {:.3f} {:.3f} {:.3f} um".format(*design["die"], *placed_core))
    if any(abs(a - b) > OUTLINE_TOLERANCE for a, b in zip(design["die"], die)):
        failures.append("die {} differs from the frozen outline {}".format(design["die"], die))
    if any(abs(a - b) > OUTLINE_TOLERANCE for a, b in zip(placed_core, core)):
        failures.append("rows span {} and not the frozen core {}".format([round(v, 3) for v in placed_core], core))


def check_utilization(start, design, settings, masters, failures):
    target = 100.0 * float(settings["FLOORPLAN_UTILIZATION"])
    figure, width, height = utilization(start, masters, failures)
    placed, _, _ = utilization(design, masters, failures)
    print(f"utilization {figure:.1f}% at the start of placement, {placed:.1f}% placed, "
          f"of a {width:.2f} by {height:.2f} um core (target {target:.0f}%)")
    if abs(figure - target) > UTILIZATION_BAND:
        failures.append(f"starting utilization {figure:.1f}% is more than {UTILIZATION_BAND} points from {target:.0f}%")
    if abs(width / height - float(settings["FLOORPLAN_ASPECT"])) > 0.1:
        failures.append(f"core of {width:.2f} by {height:.2f} um is not {settings['FLOORPLAN_ASPECT']} to 1")


def check_keepouts(design, settings, masters, legal, failures):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    macros = []
    for name, (master, location) in design["components"].items():
        if master.startswith("fakeregfile"):
            width, height = masters[master]
            x, y = location[0], location[1]
            macros.append((name, x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
    design["macros"] = macros

    # No row reaches into a keep-out
    row_height = 0.27
    for x1, y, x2 in design["rows"]:
        for macro, left, bottom, right, top in macros:
            if x1 < right - 1e-3 and x2 > left + 1e-3 and y < top - 1e-3 and y + row_height > bottom + 1e-3:
                failures.append(f"row at y {y:.2f} reaches into the keep-out of {macro}")
                break

    # Cells stand clear of the keep-outs once they are legalized
    for name, (master, location) in design["components"].items():
        if not legal:
            break
        if master.startswith("fakeregfile") or location is None or master not in masters:
            continue
        width, height = masters[master]
        x, y = location[0], location[1]
        for macro, x1, y1, x2, y2 in macros:
            if x < x2 - 1e-3 and x + width > x1 + 1e-3 and y < y2 - 1e-3 and y + height > y1 + 1e-3:
                failures.append(f"cell {name} lies in the keep-out of {macro}")
                break

    # Row pieces beside macros are 14 um or longer
    for x1, y, x2 in design["rows"]:
        beside = any(y1 <= y <= y2 for _, _, y1, _, y2 in macros)
        if beside and x2 - x1 < MIN_ROW_PIECE:
            failures.append(f"row piece of {x2 - x1:.2f} um at y {y:.2f} beside a macro")


def check_pins(design, failures):
    die_left, die_bottom, die_right, die_top = design["die"]
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        rule = next((rule for rule in PIN_RULES if re.match(rule[0], name)), None)
        if rule is None:
            failures.append(f"port {name} has no rule")
            continue
        if pin is None:
            failures.append(f"port {name} is not placed")
            continue
        layer, x, y = pin
        distances = {"left": x - die_left, "right": die_right - x, "bottom": y - die_bottom, "top": die_top - y}
        edge = min(distances, key=distances.get)
        if edge != rule[1]:
            failures.append(f"port {name} is on the {edge} edge, not {rule[1]}")
        if layer not in rule[2]:
            failures.append(f"port {name} is on {layer}, not {' or '.join(sorted(rule[2]))}")

    # Order by index and spread over the edge
    def position(name, axis):
        pin = design["pins"].get(name)
        return None if pin is None else pin[axis]

    for bus, width, axis in (("req_valid", 32, 1), ("grant_valid", 32, 1), ("credit_return", 128, 1)):
        places = [position(f"{bus}[{index}]", axis) for index in range(width)]
        if None not in places and places != sorted(places):
            failures.append(f"{bus} is not in index order along its edge")
    # APB, scan, clock and reset pins stand in the middle fifth of the south edge
    width = die_right - die_left
    for name, pin in design["pins"].items():
        if pin and re.match(r"^(apb_|scan_|core_clk|apb_clk|core_rst_n|apb_rst_n)", name):
            if abs(pin[1] - (die_left + width / 2)) > width / 10:
                failures.append(f"port {name} is not at the centre of the south edge")
    for bus in ("cell_bus_in", "cell_bus_out"):
        places = [position(f"{bus}[{index}]", 2) for index in range(576)]
        if None in places:
            continue
        height = die_top - die_bottom
        if min(places) - die_bottom > 0.05 * height or die_top - max(places) > 0.05 * height:
            failures.append(f"{bus} does not spread over its whole edge")


def check_macros(design, failures):
    macros = []
    for name, (master, location) in design["components"].items():
        if master.startswith("fakeregfile"):
            bank = int(re.search(r"\[(\d+)\]", name).group(1))
            macros.append((bank, name, location))
    if len(macros) != 8:
        failures.append(f"{len(macros)} SRAMs, not 8")
        return
    for bank, name, location in sorted(macros):
        if location is None or location[3] not in ("FIXED", "FIRM"):
            failures.append(f"SRAM of bank {bank} is not fixed")
            continue
        expected = "N" if bank % 2 == 0 else "FN"
        if location[2] != expected:
            failures.append(f"SRAM of bank {bank} is turned {location[2]}, not {expected}")
    by_bank = {bank: location for bank, _, location in macros}
    for pair in range(4):
        left, right = by_bank[2 * pair], by_bank[2 * pair + 1]
        if left and right and not (left[0] < right[0] and abs(left[1] - right[1]) < 1e-3):
            failures.append(f"SRAMs of banks {2 * pair} and {2 * pair + 1} are no pair side by side")


def check_chains(design, failures):
    net_of = {}
    port_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[unescape(pin)] = net
            else:
                net_of[(inst, pin)] = net
    masters = {name: master for name, (master, _) in design["components"].items()}

    # What drives a net: a scan input port, a flop output, or a buffer that is followed back
    def source(net):
        while net is not None:
            step = None
            for inst, pin in design["nets"][net]:
                if inst == "PIN" and unescape(pin).startswith("scan_in"):
                    return ("port", unescape(pin))
                if pin == "QN":
                    return ("flop", inst)
                if pin == "Y" and masters[inst].startswith("BUF"):
                    step = net_of.get((inst, "A"))
            net = step
        return None

    seen = set()
    lengths = {}
    for chain in range(CHAINS):
        found = source(port_net.get(f"scan_out[{chain}]"))
        if found is None or found[0] != "flop":
            failures.append(f"scan_out[{chain}] is not driven by a scan flop")
            continue
        current = found[1]
        if re.search(r"sync[^.]*\.stage\[0\]", current):
            failures.append(f"chain {chain} ends on a synchronizer's first stage ({current})")
        flops = []
        while True:
            if current in seen:
                failures.append(f"chain {chain} meets {current} a second time")
                break
            seen.add(current)
            flops.append(current)
            found = source(net_of.get((current, "SI")))
            if found is None:
                failures.append(f"chain {chain} breaks at {current}")
                break
            if found[0] == "port":
                if found[1] != f"scan_in[{chain}]":
                    failures.append(f"chain {chain} starts at {found[1]}")
                break
            current = found[1]
        lengths[chain] = len(flops)
        if chain == CORE_CHAINS:
            strangers = [flop for flop in flops
                         if not re.match(r"^(u_apb_bridge|u_apb_reset_sync|u_core_status_sync)", flop)]
            if strangers:
                failures.append(f"chain {chain} holds core_clk flops such as {strangers[0]}")

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    missing = scan_flops - seen
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    core = [lengths[chain] for chain in range(CORE_CHAINS) if chain in lengths]
    if core:
        print(f"chains: {len(lengths)}, core_clk lengths {min(core)} to {max(core)}, "
              f"apb_clk length {lengths.get(CORE_CHAINS)}")
        if max(core) - min(core) > 0.02 * max(core):
            failures.append(f"core_clk chains are not balanced ({min(core)} to {max(core)} flops)")


def check_layers(design, settings, failures):
    if settings.get("MIN_ROUTING_LAYER") != "M2" or settings.get("MAX_ROUTING_LAYER") != "M7":
        failures.append(f"signal layers {settings.get('MIN_ROUTING_LAYER')} to "
                        f"{settings.get('MAX_ROUTING_LAYER')}, not M2 to M7")
    supply_pins = {pin[0] for name, pin in design["pins"].items() if name in ("VDD", "VSS") and pin}
    if supply_pins and supply_pins != {"M9"}:
        failures.append(f"supply pins on {sorted(supply_pins)}, not M9")
    for layer, width, shape, length in design["special"]:
        if shape == "STRIPE" and layer not in SUPPLY_LAYERS:
            failures.append(f"supply strap on {layer}")
            break
        if shape == "STRIPE" and layer in {"M5", "M8"} and not design["macros"]:
            failures.append(f"supply strap on {layer} with no SRAM under it")
            break


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def read_masters(lef_paths):
    masters = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            match = re.match(r"^MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"^\s+SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                masters[name] = (float(match.group(1)), float(match.group(2)))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--legal", action="store_true", help="the placement is legalized")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_masters(arguments.lef)
    design = read_def(arguments.def_file)
    start = read_def(arguments.start)

    failures = []
    check_outline(design, settings, failures)
    check_utilization(start, design, settings, masters, failures)
    check_keepouts(design, settings, masters, arguments.legal, failures)
    check_pins(design, failures)
    check_macros(design, failures)
    check_chains(design, failures)
    check_layers(design, settings, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {'FAILED' if failures else 'passed'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
