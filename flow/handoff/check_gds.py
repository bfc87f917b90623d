#!/usr/bin/env python3
# ============================================================================
# check_gds.py : handed-off GDS against the routed DEF and the abstract
# ============================================================================

import argparse
import collections
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--top", default="scheduler")
parser.add_argument("--macro", default="fakeregfile_64x64")
parser.add_argument("--macros", type=int, default=8)
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


# Die and components of the routed layout
units = None
die = None
components = None
with open(args.def_file) as source:
    for line in source:
        if match := re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line):
            units = int(match.group(1))
        elif match := re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
            die = [int(value) / units for value in match.groups()]
        elif match := re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line):
            components = int(match.group(1))
            break
if units is None or die is None or components is None:
    sys.exit(f"check_gds: no units, die area or component count in {args.def_file}")

# Size of the abstract
size = None
with open(args.lef) as source:
    for line in source:
        if match := re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line):
            size = [float(value) for value in match.groups()]
            break
if size is None:
    sys.exit(f"check_gds: no SIZE in {args.lef}")

layout = kdb.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"check_gds: top cells {tops}, {layout.cells()} cells")
if tops != [args.top]:
    sys.exit(f"check_gds: FAIL, top cells {tops}, not {args.top} alone")
top = layout.top_cells()[0]

# Outline
box = top.dbbox()
outline = [box.left, box.bottom, box.right, box.top]
print("check_gds: outline {:.3f} {:.3f} {:.3f} {:.3f} um, die {:.3f} {:.3f} {:.3f} {:.3f} um, abstract {:.3f} x {:.3f} um"
      .format(*outline, *die, *size))
if any(abs(a - b) > 1e-3 for a, b in zip(outline, die)):
    fail("outline differs from the die")
if abs(box.width() - size[0]) > 1e-3 or abs(box.height() - size[1]) > 1e-3:
    fail("outline differs from the size of the abstract")

# Placed cells: every component of the DEF, with the SRAMs as references to
# the kit's macro, which has no layout here
placed = collections.Counter()
for instance in top.each_inst():
    placed[layout.cell(instance.cell_index).name] += instance.size()
cells = sum(count for name, count in placed.items() if name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")))
macros = placed.get(args.macro, 0)
print(f"check_gds: {cells} standard cells and {macros} {args.macro}, DEF components {components}")
if cells + macros != components:
    fail(f"{cells + macros} placed cells against {components} components")
if macros != args.macros:
    fail(f"{macros} references to {args.macro}, not {args.macros}")
elif not layout.cell(layout.cell_by_name(args.macro)).is_empty():
    fail(f"{args.macro} has a layout of its own, not the kit's reference")

if failures:
    print(f"check_gds: FAIL ({len(failures)} faults)")
    sys.exit(1)
print("check_gds: PASS")
