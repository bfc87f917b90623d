#!/usr/bin/env python3
# ============================================================================
# def_layers.py : wire length and vias of listed nets by layer
# ============================================================================

import argparse
import sys
from collections import defaultdict

import def_splice

KEYWORDS = {"ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD", "VIRTUAL", "MASK", "RECT", "STYLE", "TAPER",
            "TAPERRULE", "SHAPE", "+", ";", "-"}


def wiring(text, units):
    # Length by layer and vias by name of one net's DEF entry
    lengths = defaultdict(float)
    vias = defaultdict(int)
    body = text.split("+ ROUTED", 1)
    if len(body) < 2:
        body = text.split("+ FIXED", 1)
    if len(body) < 2:
        return lengths, vias
    for statement in body[1].replace("\n", " ").split(" NEW "):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        position = 1
        last = None
        while position < len(words):
            word = words[position]
            if word == "(":
                values = []
                position += 1
                while words[position] != ")":
                    values.append(words[position])
                    position += 1
                position += 1
                if len(values) < 2:
                    continue
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            elif word == "RECT":
                position += 1
                while position < len(words) and words[position] != ")":
                    position += 1
                position += 1
            elif word in KEYWORDS or word.isdigit():
                position += 1
            else:
                vias[word] += 1
                position += 1
    return lengths, vias


def totals(path, names, units):
    lines, sections = def_splice.read_def(path)
    nets = sections["NETS"]
    lengths = defaultdict(float)
    vias = defaultdict(int)
    layers_of = defaultdict(set)
    for name in names:
        if name not in nets:
            continue
        net_lengths, net_vias = wiring(def_splice.entry_text(lines, nets[name]), units)
        for layer, length in net_lengths.items():
            lengths[layer] += length
            layers_of[layer].add(name)
        for via, count in net_vias.items():
            vias[via] += count
    return lengths, vias, layers_of


def main():
    parser = argparse.ArgumentParser(description="wiring of listed nets by layer, in a base DEF and a result DEF")
    parser.add_argument("--base", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="files of net names, a name a line")
    parser.add_argument("--units", type=float, default=1000.0)
    arguments = parser.parse_args()
    names = []
    for path in arguments.nets:
        names += [line.strip() for line in open(path) if line.strip()]
    if not names:
        print("def_layers: no nets listed")
        return 1
    try:
        base = totals(arguments.base, names, arguments.units)
        result = totals(arguments.result, names, arguments.units)
    except (def_splice.DefError, OSError) as error:
        print(f"def_layers: {error}")
        return 1
    print(f"def_layers: {len(names)} nets, wire length in um and nets by layer, base against result")
    print(f"{'layer':8s} {'base um':>10s} {'result um':>10s} {'base nets':>10s} {'result nets':>12s}")
    for layer in sorted(set(base[0]) | set(result[0])):
        print(f"{layer:8s} {base[0][layer]:10.1f} {result[0][layer]:10.1f} {len(base[2][layer]):10d} "
              f"{len(result[2][layer]):12d}")
    print(f"{'via':16s} {'base':>6s} {'result':>7s}")
    for via in sorted(set(base[1]) | set(result[1])):
        print(f"{via:16s} {base[1][via]:6d} {result[1][via]:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
