#!/usr/bin/env python3
# ============================================================================
# cell_classes.py : placed instances of a layout by class
# ============================================================================

import argparse
import re
import sys
from collections import Counter

# Classes of instances that the layout adds, by the name that each step gives
ADDED = [
    ("taps and row ends", r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_"),
    ("port buffers", r"^(input\d+|output\d+|scan_(in|out)_\d+_buffer)$"),
    ("scan enable tree", r"^scan_enable_(leaf|middle)_"),
    ("clock buffers", r"^(clkbuf_|clkload|sram_[rw]clk_buffer_|port_clock_buffer_)"),
    ("slew and load repair buffers", r"^(load_slew|max_cap)"),
    ("setup repair cells", r"^(remap|rebuffer|split|clone|gate_clone)"),
    ("SRAM input buffers", r"^sram_input_\d+$"),
    ("hold buffers", r"^hold"),
    ("decap", r"^DECAP_"),
]
FILLER = r"^FILLER_"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER_CHAIN = r"^(hold|load_slew|max_cap)"


def read_synthesized(path):
    names = set()
    for line in open(path):
        match = re.match(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$", line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            names.add(match.group(2).lstrip("\\"))
    return names


def read_def(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section or not nets_section:
        sys.exit(f"cell_classes: FAIL {path} has no COMPONENTS or NETS section")
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[match.group(1).replace("\\", "")] = match.group(2)
    nets = {}
    for entry in nets_section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = re.split(r"\+ (ROUTED|USE|NONDEFAULTRULE)", match.group(2))[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        nets[match.group(1)] = pins
    return components, nets


# A hold buffer belongs to a scan link when every end of its buffer chain is a
# scan input.
def hold_ends(name, components, nets, output_net, depth=0):
    ends = set()
    for inst, pin in nets.get(output_net.get(name), []):
        if inst == name:
            continue
        if inst == "PIN":
            ends.add("port")
        elif re.match(BUFFER_CHAIN, inst) and depth < 64:
            ends |= hold_ends(inst, components, nets, output_net, depth + 1)
        else:
            ends.add("scan" if pin == "SI" else "functional")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synthesized", required=True, help="netlist from synthesis")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--run", required=True, help="name of the run, printed with the table")
    options = parser.parse_args()

    synthesized = read_synthesized(options.synthesized)
    if not synthesized:
        sys.exit(f"cell_classes: FAIL no instance read from {options.synthesized}")
    components, nets = read_def(options.def_file)
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in OUTPUT_PINS:
                output_net[inst] = net

    counts = Counter()
    unknown = []
    for name, master in components.items():
        if re.match(FILLER, name):
            continue
        if re.match(r"^ICG", master):
            counts["clock gates"] += 1
            continue
        if re.match(r"^fakeregfile", master):
            counts["SRAM macros"] += 1
            continue
        if re.match(r"^TIE", master):
            counts["tie cells"] += 1
            continue
        if name in synthesized:
            counts["synthesized logic"] += 1
            continue
        for label, pattern in ADDED:
            if re.match(pattern, name):
                if label == "hold buffers":
                    ends = hold_ends(name, components, nets, output_net)
                    label = "hold buffers, scan links" if ends == {"scan"} else "hold buffers, functional paths"
                counts[label] += 1
                break
        else:
            unknown.append(name)

    order = ["synthesized logic", "SRAM macros", "clock gates", "tie cells"] + [label for label, _ in ADDED if label != "hold buffers"]
    order.insert(order.index("decap"), "hold buffers, functional paths")
    order.insert(order.index("decap"), "hold buffers, scan links")
    total = sum(counts.values()) + len(unknown)
    print(f"Placed instances of run {options.run} by class ({len(synthesized)} synthesized)")
    for label in order:
        print(f"{label:34s} {counts[label]:8d} {100.0 * counts[label] / total:6.1f}%")
    print(f"{'total':34s} {total:8d}")
    counted = total - counts["taps and row ends"] - counts["decap"] - counts["SRAM macros"]
    print(f"{'placed cells, as sign-off counts':34s} {counted:8d} (taps, row ends, decap and macros aside)")
    if unknown:
        print(f"cell_classes: FAIL {len(unknown)} instances of no class, such as {', '.join(unknown[:5])}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
