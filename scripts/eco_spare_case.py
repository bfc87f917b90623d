#!/usr/bin/env python3
# ============================================================================
# eco_spare_case.py : spoiled copies of the spare ECO's edits
# ============================================================================

import argparse
import os
import re
import sys

CONNECT = re.compile(r"^eco_connect \{([^{}]+)\} (\w+) \{([^{}]+)\}$")
DISCONNECT = re.compile(r"^eco_disconnect \{([^{}]+)\} (\w+)$")
SPARE = re.compile(r"^spare_(\d+)_(\d+)_([A-Za-z0-9]+)_(\d+)$")
OUTPUTS = ("Y", "QN")


def fail(message):
    raise SystemExit(f"eco_spare_case: {message}")


def gates(lines):
    # Logic spares by instance, with the indices of their edit lines
    found = {}
    for index, line in enumerate(lines):
        match = CONNECT.match(line) or DISCONNECT.match(line)
        if match and SPARE.match(match.group(1)) and SPARE.match(match.group(1)).group(3) != "SDFHx1":
            found.setdefault(match.group(1), []).append(index)
    if len(found) < 2:
        fail("the edits hold fewer than two spare gates")
    return found


def rename(lines, indices, old, new):
    spoiled = list(lines)
    for index in indices:
        spoiled[index] = spoiled[index].replace("{" + old + "}", "{" + new + "}")
    return spoiled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lines = open(arguments.edits).read().split("\n")
    chains = open(arguments.chains).read().split("\n")
    found = gates(lines)
    names = sorted(found)
    used = set(names)
    cases = {}

    # One changed register left on its old input
    section = lines.index("# Changed register inputs")
    register = next((index for index in range(section, len(lines)) if DISCONNECT.match(lines[index])), None)
    if register is None:
        fail("the edits move no register input")
    cases["old_input"] = lines[:register] + lines[register + 2:]

    # A second gate of the same type put on the first one's spare
    by_type = {}
    for name in names:
        by_type.setdefault(SPARE.match(name).group(3), []).append(name)
    kind = next(kind for kind, members in sorted(by_type.items()) if len(members) > 1)
    first, second = by_type[kind][:2]
    cases["twice"] = rename(lines, found[second], second, first)

    # One gate input left on its tie
    name = names[0]
    pin = next(CONNECT.match(lines[index]).group(2) for index in found[name]
               if CONNECT.match(lines[index]) and CONNECT.match(lines[index]).group(2) not in OUTPUTS)
    spoiled = [line for index, line in enumerate(lines)
               if not (index in found[name] and re.match(r"^eco_(dis)?connect \{" + re.escape(name) + r"\} " + pin + r"\b",
                                                          line))]
    cases["tie"] = spoiled

    # A gate on the module's tie cell
    column, row = SPARE.match(name).group(1, 2)
    cases["type"] = rename(lines, found[name], name, f"spare_{column}_{row}_TIELOx1_0")

    # A gate moved to the free spare of its type in the farthest module
    column, row, kind, _ = SPARE.match(name).groups()
    modules = sorted(((abs(c - int(column)) + abs(r - int(row)), c, r) for c in range(8) for r in range(4)), reverse=True)
    far = next(f"spare_{c}_{r}_{kind}_{k}" for _, c, r in modules for k in (0, 1)
               if f"spare_{c}_{r}_{kind}_{k}" not in used)
    cases["far"] = rename(lines, found[name], name, far)

    # A cell created, which no metal-only ECO may do
    cases["forbidden"] = lines + ["odb::dbInst_create $eco_block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "
                                  f"{arguments.prefix}_extra_buffer"]

    os.makedirs(arguments.out, exist_ok=True)
    for case, spoiled in cases.items():
        with open(os.path.join(arguments.out, f"{case}.tcl"), "w") as out:
            out.write("\n".join(spoiled))
        with open(os.path.join(arguments.out, f"{case}_chains.rpt"), "w") as out:
            out.write("\n".join(chains))

    # Two flops of the chain that holds an added register swap places
    spare_line = next((index for index, line in enumerate(chains) if re.match(r"^\d+ spare_", line)), None)
    if spare_line is None or spare_line + 1 >= len(chains) or not chains[spare_line + 1].strip():
        fail("no added register with a flop after it in the chain report")
    spoiled = list(chains)
    spoiled[spare_line], spoiled[spare_line + 1] = chains[spare_line + 1], chains[spare_line]
    with open(os.path.join(arguments.out, "chain.tcl"), "w") as out:
        out.write("\n".join(lines))
    with open(os.path.join(arguments.out, "chain_chains.rpt"), "w") as out:
        out.write("\n".join(spoiled))
    print(f"eco_spare_case: {len(cases) + 1} spoiled copies in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
