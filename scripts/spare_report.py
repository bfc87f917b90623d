#!/usr/bin/env python3
# ============================================================================
# spare_report.py : spare cells by module and type, and their reach
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

# Cells of one module, and the grid of modules over the core
PLAN = {
    "SDFHx1": 2, "INVx2": 2, "BUFx4": 1, "NAND2x1": 2, "NOR2x1": 2, "AOI21x1": 1,
    "OAI21x1": 1, "AO22x1": 2, "AND2x2": 1, "OR2x2": 1, "AO21x1": 1, "XOR2x2": 1,
    "XNOR2x2": 1, "HB1xp67": 1, "HB4xp67": 1, "TIELOx1": 2,
}
FLAVOUR = "_ASAP7_75t_L"
COLUMNS = 8
ROWS = 4

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([A-Za-z0-9]+)_(\d+)$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit("spare_report: no macro sizes in the LEF files")
    return sizes


def read_def(path):
    """Component name, master and lower-left corner in microns, and the core
    area taken from the rows."""
    units = None
    rows = []
    components = []
    in_components = False
    pending = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and "MICRONS" in words:
            units = float(words[words.index("MICRONS") + 1])
        elif words[0] == "ROW":
            rows.append(words)
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components:
            pending += " " + line.strip()
            if pending.rstrip().endswith(";"):
                components.append(pending)
                pending = ""
    if units is None or not rows or not components:
        sys.exit(f"spare_report: {path} has no units, rows or components")

    placed = []
    for text in components:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not match:
            if "UNPLACED" in text:
                sys.exit(f"spare_report: unplaced component in {path}: {text.strip()[:80]}")
            sys.exit(f"spare_report: unparsed component in {path}: {text.strip()[:80]}")
        name, master, _, x, y, orient = match.groups()
        placed.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))

    row_x0 = min(int(row[3]) for row in rows) / units
    row_y0 = min(int(row[4]) for row in rows) / units
    row_x1 = max(int(row[3]) + int(row[7]) * int(row[11]) for row in rows) / units
    row_y1 = max(int(row[4]) for row in rows) / units
    return placed, (row_x0, row_y0, row_x1, row_y1)


def percentile(values, share):
    ordered = sorted(values)
    rank = max(1, math.ceil(share * len(ordered)))
    return ordered[rank - 1]


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def unit_of(name):
    # The unit is the first level of the name, with its index, or the top
    match = re.match(r"^([^.]+)\.", name)
    return match.group(1) if match else "(top level)"


def main():
    parser = argparse.ArgumentParser(description="spare cells of a routed layout, by module and type")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the sizes")
    parser.add_argument("--core", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="core area in microns (default: the DEF's rows, with the row height on top)")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    placed, rows = read_def(arguments.def_file)

    # ------------------------------------------------------------------------
    # Spares by module
    # ------------------------------------------------------------------------

    modules = defaultdict(list)
    registers = []
    for name, master, x, y, orient in placed:
        width, height = sizes.get(master, (None, None))
        if width is None:
            sys.exit(f"spare_report: no LEF size for {master} ({name})")
        centre = (x + width / 2, y + height / 2)
        match = SPARE.match(name)
        if match:
            column, row, kind, _ = match.groups()
            if master != kind + FLAVOUR:
                sys.exit(f"spare_report: {name} is a {master}, not a {kind}{FLAVOUR}")
            modules[(int(column), int(row))].append((kind, name, x, y, orient, width * height, centre))
        elif REGISTER.match(master):
            registers.append((name, centre))

    if arguments.core:
        core = arguments.core
    else:
        height = sizes["TIELOx1" + FLAVOUR][1]
        core = (rows[0], rows[1], rows[2], rows[3] + height)
    pitch_x = (core[2] - core[0]) / COLUMNS
    pitch_y = (core[3] - core[1]) / ROWS

    problems = []
    print("Spare cells by module (coordinates are the lower-left corners, in um)")
    print()
    print(f"{'Module':<7} {'Cell':<28} {'Type':<8} {'X':>9} {'Y':>9} {'Orient':>6}")
    centroids = {}
    spread = {}
    for row in range(ROWS):
        for column in range(COLUMNS):
            cells = sorted(modules.get((column, row), []), key=lambda cell: cell[1])
            counts = defaultdict(int)
            for kind, name, x, y, orient, _, _ in cells:
                counts[kind] += 1
                print(f"{column},{row:<5} {name:<28} {kind:<8} {x:9.3f} {y:9.3f} {orient:>6}")
            for kind, count in PLAN.items():
                if counts[kind] != count:
                    problems.append(f"module {column},{row} holds {counts[kind]} {kind}, the plan {count}")
            for kind in counts:
                if kind not in PLAN:
                    problems.append(f"module {column},{row} holds {counts[kind]} {kind}, not in the plan")
            if cells:
                cx = sum(cell[6][0] for cell in cells) / len(cells)
                cy = sum(cell[6][1] for cell in cells) / len(cells)
                centroids[(column, row)] = (cx, cy)
                gx = core[0] + (column + 0.5) * pitch_x
                gy = core[1] + (row + 0.5) * pitch_y
                far = max(math.dist(cell[6], (gx, gy)) for cell in cells)
                spread[(column, row)] = (gx, gy, cx, cy, far, len(cells))
    print()

    print("Modules: grid point, centre of their cells and the farthest cell from the point, in um")
    print()
    print(f"{'Module':<7} {'Point X':>8} {'Point Y':>8} {'Centre X':>9} {'Centre Y':>9} {'Farthest':>9} {'Cells':>6}")
    for (column, row), (gx, gy, cx, cy, far, count) in sorted(spread.items(), key=lambda item: (item[0][1], item[0][0])):
        print(f"{column},{row:<5} {gx:8.2f} {gy:8.2f} {cx:9.2f} {cy:9.2f} {far:9.2f} {count:6d}")
    print()

    # ------------------------------------------------------------------------
    # Count and area by type
    # ------------------------------------------------------------------------

    totals = defaultdict(lambda: [0, 0.0])
    for cells in modules.values():
        for kind, _, _, _, _, area, _ in cells:
            totals[kind][0] += 1
            totals[kind][1] += area
    print("Spare cells by type, area from the LEF sizes")
    print()
    print(f"{'Type':<9} {'Per module':>10} {'Count':>6} {'Area um2':>9}")
    for kind in PLAN:
        count, area = totals.get(kind, (0, 0.0))
        print(f"{kind:<9} {PLAN[kind]:>10} {count:>6} {area:9.4f}")
    count = sum(value[0] for value in totals.values())
    area = sum(value[1] for value in totals.values())
    print(f"{'Total':<9} {sum(PLAN.values()):>10} {count:>6} {area:9.4f}")
    print()

    # ------------------------------------------------------------------------
    # Reach: every register to its nearest module
    # ------------------------------------------------------------------------

    if not centroids:
        problems.append("the layout holds no spare cells")
    elif not registers:
        problems.append("the layout holds no registers")
    else:
        distances = defaultdict(list)
        for name, centre in registers:
            nearest = min(math.dist(centre, point) for point in centroids.values())
            distances["(all)"].append(nearest)
            distances[unit_of(name)].append(nearest)
        print("Distance from each register to the centre of the nearest module, in um")
        print()
        print(f"{'Unit':<24} {'Registers':>9} {'Max':>7} {'95th':>7} {'Median':>7}")
        for unit in ["(all)"] + sorted((key for key in distances if key != "(all)"), key=natural):
            values = distances[unit]
            print(f"{unit:<24} {len(values):>9} {max(values):7.2f} {percentile(values, 0.95):7.2f} "
                  f"{percentile(values, 0.5):7.2f}")
        print()

    if problems:
        for problem in problems:
            print(f"spare_report: FAIL {problem}")
        return 1
    print(f"spare_report: PASS {len(modules)} modules of {sum(PLAN.values())} cells, "
          f"{count} cells, {area:.4f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
