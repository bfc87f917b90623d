#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : pattern shifted through every scan chain
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

CHAINS = 16
TIME_LIMIT_S = 1800
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\].,;=:{}]|\S")
CHAIN_LINE = re.compile(r"^SCAN_CHAIN (\d+) length=(\d+) invert=(\d+) checked=(\d+) errors=(\d+) first_error=(-?\d+)\s*$")
SUMMARY = re.compile(r"^SCAN chains=(\d+) passed=(\d+) flops=(\d+)\s*$")


class CheckError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Cell models: output pins of each cell
# ----------------------------------------------------------------------------

def read_outputs(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path, errors="replace").read(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            pieces = re.split(r"(\binput\b|\boutput\b|\binout\b|;|\))", module.group(2))
            for keyword, declaration in zip(pieces, pieces[1:]):
                if keyword == "output":
                    words = re.sub(r"\[[^\]]*\]", " ", declaration).replace(",", " ").split()
                    pins.update(word for word in words if word not in ("logic", "wire", "reg"))
            outputs[module.group(1)] = pins
    return outputs


# ----------------------------------------------------------------------------
# Netlist: drivers, pins and port aliases
# ----------------------------------------------------------------------------

def read_netlist(path, outputs):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path, errors="replace").read(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: ends inside a statement")
        position += 1
        return tokens[position - 1]

    def net_expression():
        name = plain(take())
        if position < len(tokens) and tokens[position] == "[":
            take()
            index = take()
            if take() != "]":
                raise CheckError(f"{path}: part-select on {name} is not read")
            name = f"{name}[{index}]"
        return name

    instances = {}
    drivers = {}
    alias = {}
    inputs = set()
    while position < len(tokens):
        word = take()
        if word in ("module", "input", "output", "inout", "wire"):
            direction = word
            statement = []
            while True:
                token = take()
                if token == ";":
                    break
                statement.append(token)
            if direction == "input":
                width = None
                if statement and statement[0] == "[":
                    width = (int(statement[1]), int(statement[3]))
                    statement = statement[5:]
                for name in (plain(token) for token in statement if token != ","):
                    if width:
                        low, high = min(width), max(width)
                        inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                    else:
                        inputs.add(name)
        elif word == "endmodule":
            continue
        elif word == "assign":
            left = net_expression()
            if take() != "=":
                raise CheckError(f"{path}: assign to {left} is not read")
            right = net_expression()
            if take() != ";":
                raise CheckError(f"{path}: assign to {left} is not read")
            alias[left] = right
        else:
            cell = word
            name = plain(take())
            if take() != "(":
                raise CheckError(f"{path}: instance {name} of {cell} is not read")
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    raise CheckError(f"{path}: instance {name} has a connection by order")
                pin = take()
                if take() != "(":
                    raise CheckError(f"{path}: pin {pin} of {name} is not read")
                if tokens[position] == ")":
                    take()
                    continue
                if tokens[position] == "{":
                    take()
                    nets = [net_expression()]
                    while take() == ",":
                        nets.append(net_expression())
                    pins[pin] = nets
                else:
                    pins[pin] = [net_expression()]
                if take() != ")":
                    raise CheckError(f"{path}: pin {pin} of {name} is not read")
            if take() != ";":
                raise CheckError(f"{path}: instance {name} is not closed")
            if cell not in outputs:
                raise CheckError(f"no model for cell {cell} ({name})")
            instances[name] = (cell, pins)
            for pin, nets in pins.items():
                if pin in outputs[cell]:
                    drivers.update((net, (name, pin)) for net in nets)
    return instances, drivers, alias, inputs


# ----------------------------------------------------------------------------
# Chains traced from scan_out back to scan_in
# ----------------------------------------------------------------------------

def trace(chain, netlist):
    instances, drivers, alias, inputs = netlist
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        while net in alias:
            net = alias[net]
        if net == f"scan_in[{chain}]":
            return list(reversed(flops)), inversions % 2, None
        if net in seen:
            return flops, inversions % 2, f"loop at net {net}"
        seen.add(net)
        if net in inputs:
            return flops, inversions % 2, f"reaches input {net}"
        if net not in drivers:
            return flops, inversions % 2, f"net {net} has no driver"
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            if "SI" not in pins:
                return flops, inversions % 2, f"scan input of {name} is unconnected"
            net = pins["SI"][0]
        elif cell.startswith(("BUF", "HB")):
            net = pins.get("A", [""])[0]
        elif cell.startswith("INV"):
            inversions += 1
            net = pins.get("A", [""])[0]
        else:
            return flops, inversions % 2, f"net {net} is driven by {cell} {name}"


def read_report(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            raise CheckError(f"{path}:{number}: line not read")
        chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    if not chains:
        raise CheckError(f"{path} is empty")
    return chains


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a netlist.")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--netlist", required=True, help="netlist with stitched chains")
    parser.add_argument("--report", help="chain report of the stitching step, whose lengths are expected")
    parser.add_argument("--bench", required=True, help="scan shift testbench")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--label", default="placed")
    parser.add_argument("models", nargs="+", help="cell and macro models")
    options = parser.parse_args()
    label = options.label
    problems = []

    try:
        for path in [options.netlist, options.bench] + options.models + ([options.report] if options.report else []):
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        netlist = read_netlist(options.netlist, read_outputs(options.models))
        report = read_report(options.report) if options.report else None
    except CheckError as error:
        print(f"scan_shift {label}: FAIL {error}")
        sys.exit(1)

    # Expected length from the report, polarity from the netlist
    lengths = []
    inverts = []
    for chain in range(CHAINS):
        flops, invert, broken = trace(chain, netlist)
        if broken:
            problems.append(f"chain {chain} is broken: {broken} ({len(flops)} flops traced from scan_out)")
        length = len(flops)
        if report is not None:
            if chain not in report:
                problems.append(f"chain {chain} is not in the report")
                length = len(flops)
            else:
                length = len(report[chain])
                if not broken and flops != report[chain]:
                    problems.append(f"chain {chain} has {len(flops)} flops in the netlist and {length} in the report, "
                                    f"or another order")
        if broken:
            invert = length % 2
        if length < 1:
            problems.append(f"chain {chain} has no length")
            length = 1
        lengths.append(length)
        inverts.append(invert)

    # Simulation
    os.makedirs(options.work, exist_ok=True)
    file_list = os.path.join(options.work, f"{label}.f")
    with open(file_list, "w") as stream:
        sources = options.models + [options.netlist, options.bench]
        stream.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    log_path = os.path.join(options.work, f"{label}.log")
    arguments = [f"+length_{chain}={lengths[chain]}" for chain in range(CHAINS)]
    arguments += [f"+invert_{chain}={inverts[chain]}" for chain in range(CHAINS)]
    command = shlex.split(options.sim) + ["-f", file_list, "--top", "scan_shift_tb"] + arguments
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S).returncode
    except FileNotFoundError:
        print(f"scan_shift {label}: FAIL simulator {command[0]} not found")
        sys.exit(1)
    except subprocess.TimeoutExpired:
        print(f"scan_shift {label}: FAIL simulation ran past {TIME_LIMIT_S} s, log {log_path}")
        sys.exit(1)

    # Results
    results = {}
    summary = None
    for line in open(log_path, errors="replace"):
        line = line.strip()
        match = CHAIN_LINE.match(line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif SUMMARY.match(line):
            summary = [int(value) for value in SUMMARY.match(line).groups()]
        elif line.startswith("scan_shift:"):
            print(line)
    if summary is None or len(results) != CHAINS:
        print(f"scan_shift {label}: FAIL no result for every chain in {log_path} (exit {status})")
        sys.exit(1)
    for chain in range(CHAINS):
        length, invert, checked, errors, first = results[chain]
        state = "inverted" if invert else "true"
        verdict = "ok" if errors == 0 else f"{errors} wrong bits from shift {first}"
        print(f"chain {chain:2d}: {length:4d} flops, {state}, {checked} bits compared, {verdict}")
    for problem in problems:
        print(f"scan_shift: {problem}")

    chains, passed, flops = summary
    figures = f"{passed} of {chains} chains shift a pattern in exactly their length, {flops} flops"
    if passed != CHAINS or problems or status != 0:
        print(f"scan_shift {label}: FAIL {figures}, exit {status}, log {log_path}")
        sys.exit(1)
    print(f"scan_shift {label}: PASS {figures}")


if __name__ == "__main__":
    main()
