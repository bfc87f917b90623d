#!/usr/bin/env python3
# ============================================================================
# def_splice.py : splice routed nets into a DEF, compare held nets
# ============================================================================

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")
SECTIONS = ("NETS", "SPECIALNETS")


class DefError(Exception):
    pass


def read_def(path):
    """Lines of the file, and for each net section its entries by name as
    (first line, last line) index pairs, in file order."""
    with open(path) as channel:
        lines = channel.readlines()
    sections = {}
    current = None
    start = None
    name = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in SECTIONS and len(words) >= 2 and words[-1] == ";":
                current = words[0]
                sections[current] = {}
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current:
            if start is not None:
                raise DefError(f"{path}:{number + 1}: net {name} has no closing ';'")
            current = None
            continue
        if start is None:
            match = ENTRY.match(line)
            if not match:
                raise DefError(f"{path}:{number + 1}: unparsed line in {current}: {line.strip()}")
            name = match.group(1)
            if name in sections[current]:
                raise DefError(f"{path}:{number + 1}: net {name} given twice")
            start = number
        if words[-1] == ";":
            sections[current][name] = (start, number)
            start = None
    if current is not None:
        raise DefError(f"{path}: section {current} has no END")
    if "NETS" not in sections:
        raise DefError(f"{path}: no NETS section")
    return lines, sections


def read_names(path):
    with open(path) as channel:
        names = [line.strip() for line in channel if line.strip()]
    if not names:
        raise DefError(f"{path}: no nets listed")
    return names


def entry_text(lines, span):
    return "".join(lines[span[0]:span[1] + 1])


def routed(text):
    return re.search(r"\+\s+(ROUTED|FIXED|COVER)\b", text) is not None


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def splice(arguments):
    names = read_names(arguments.nets)
    patched_lines, patched = read_def(arguments.patched)
    routed_lines, routed_sections = read_def(arguments.routed)
    nets = patched["NETS"]
    source = routed_sections["NETS"]

    missing = [name for name in names if name not in nets]
    if missing:
        raise DefError(f"{arguments.patched}: {len(missing)} listed nets are not in its NETS, {missing[:5]}")
    absent = [name for name in names if name not in source]
    if absent:
        raise DefError(f"{arguments.routed}: {len(absent)} listed nets are not in its NETS, {absent[:5]}")

    replace = {}
    unrouted = []
    for name in names:
        text = entry_text(routed_lines, source[name])
        if not routed(text):
            unrouted.append(name)
        replace[nets[name][0]] = (nets[name][1], text)

    with open(arguments.out, "w") as channel:
        number = 0
        while number < len(patched_lines):
            if number in replace:
                last, text = replace[number]
                channel.write(text)
                number = last + 1
                continue
            channel.write(patched_lines[number])
            number += 1

    if unrouted:
        print(f"{len(unrouted)} of {len(names)} listed nets not routed: {' '.join(unrouted[:20])}")
        return 1
    print(f"def_splice: {len(names)} listed nets spliced with wiring into {arguments.out}")
    return 0


# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

def compare(arguments):
    names = set(read_names(arguments.nets))
    start_lines, start = read_def(arguments.start)
    result_lines, result = read_def(arguments.result)

    held = 0
    differ = []
    for section in SECTIONS:
        before = start.get(section, {})
        after = result.get(section, {})
        for name, span in before.items():
            if name in names:
                continue
            held += 1
            if name not in after:
                differ.append(f"{name} (gone)")
            elif entry_text(start_lines, span) != entry_text(result_lines, after[name]):
                differ.append(name)

    if differ:
        print(f"{len(differ)} of {held} held nets differ from {arguments.start}: {' '.join(differ[:20])}")
        return 1
    print(f"def_splice: {held} held nets as in {arguments.start}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("splice", help="listed nets' entries of ROUTED put into PATCHED")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("compare", help="every net but the listed ones as in START")
    command.add_argument("--start", required=True)
    command.add_argument("--result", required=True)
    command.add_argument("--nets", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "splice":
            return splice(arguments)
        return compare(arguments)
    except (DefError, OSError) as error:
        print(f"def_splice: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
