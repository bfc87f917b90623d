#!/usr/bin/env python3
# ============================================================================
# handoff_damage.py : damaged copies of the handed-off views
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["lef", "liberty", "sdc", "spef", "gds"])
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--pin", default="req_data[0]")
parser.add_argument("--shift", type=float, default=30.0)
args = parser.parse_args()


def done(message):
    print(f"handoff_damage: {message}, written to {args.output}")


# Abstract without one signal pin
if args.kind == "lef":
    pin = "req_data[5]"
    with open(args.source) as source:
        lines = source.readlines()
    start = lines.index(f"  PIN {pin}\n")
    end = lines.index(f"  END {pin}\n", start)
    with open(args.output, "w") as output:
        output.writelines(lines[:start] + lines[end + 1:])
    done(f"pin {pin} removed")

# Model whose setup constraints on one input are later by a fixed shift
elif args.kind == "liberty":
    with open(args.source) as source:
        lines = source.readlines()
    start = lines.index(f'    pin("{args.pin}") {{\n')
    changed = 0
    in_setup = False
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if re.match(r'\s*pin\(', line):
            break
        if "timing_type :" in line:
            in_setup = "setup_rising" in line
        elif in_setup and re.search(r'"[-0-9.,]+"', line):
            lines[index] = re.sub(r'-?\d+(\.\d+)?', lambda number: f"{float(number.group(0)) + args.shift:g}", line)
            changed += 1
    if not changed:
        sys.exit(f"handoff_damage: no setup table on pin {args.pin}")
    with open(args.output, "w") as output:
        output.writelines(lines)
    done(f"{changed} setup rows of {args.pin} later by {args.shift:g} ps")

# Constraints naming a port that the block lacks
elif args.kind == "sdc":
    with open(args.source) as source:
        text = source.read()
    good = "[get_ports {req_data[3]}]"
    if good not in text:
        sys.exit(f"handoff_damage: {good} is not in {args.source}")
    with open(args.output, "w") as output:
        output.write(text.replace(good, "[get_ports {req_dta[3]}]", 1))
    done("port req_data[3] misspelled once")

# Parasitics without the first net that has a load
elif args.kind == "spef":
    removed = None
    block = []
    with open(args.source) as source, open(args.output, "w") as output:
        for line in source:
            if block:
                block.append(line)
                if line.startswith("*END"):
                    loads = sum(1 for entry in block if re.match(r"\*I \S+ I\b", entry))
                    if removed is None and loads:
                        removed = block[0].split()[1]
                    else:
                        output.writelines(block)
                    block = []
            elif line.startswith("*D_NET"):
                block = [line]
            else:
                output.write(line)
    if removed is None:
        sys.exit(f"handoff_damage: no net with a load in {args.source}")
    done(f"net {removed} removed")

# GDS with one SRAM reference fewer
elif args.kind == "gds":
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(args.source)
    top = layout.top_cells()[0]
    macro = layout.cell_by_name("fakeregfile_64x64")
    for instance in top.each_inst():
        if instance.cell_index == macro:
            instance.delete()
            break
    else:
        sys.exit(f"handoff_damage: no SRAM in {args.source}")
    layout.write(args.output)
    done("one fakeregfile_64x64 reference removed")
