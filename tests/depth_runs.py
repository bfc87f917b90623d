#!/usr/bin/env python3
# ============================================================================
# depth_runs.py : top-level bench figures compared across queue depths
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TIME_LIMIT_S = 300
FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")
PHASE_LATENCY = re.compile(r"^INFO uncontended latency from s=(\d+): (\d+) cycles\s*$")
BENCH_DEPTH = re.compile(r"^INFO run \S+, seed \d+, queue depth (\d+),")
DESIGN_DEPTH = re.compile(r"^INFO design queue depth (\d+), update queue of bank 0 with (\d+) entries")


def log_name(run, depth):
    return f"{run}_depth{depth}.log"


def read_sources(path, root):
    sources = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith(("//", "#")):
            sources.append(os.path.abspath(os.path.join(root, line)))
    return sources


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

def simulate(options, sources, run, plusargs, depth):
    log_path = os.path.join(options.work, log_name(run, depth))
    command = (shlex.split(options.sim) + sources + [options.top_option, options.top, options.top_option,
               options.depth_top, options.parameter_option, f"QUEUE_DEPTH={depth}"] + shlex.split(plusargs))
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S,
                                    cwd=options.root).returncode
    except FileNotFoundError:
        return f"simulator {command[0]} not found", time.monotonic() - start
    except subprocess.TimeoutExpired:
        return f"no end after {TIME_LIMIT_S} s", float(TIME_LIMIT_S)
    return (f"exit {status}" if status != 0 else None), time.monotonic() - start


def read_log(path, depth):
    if not os.path.isfile(path):
        return f"missing log {path}", {}
    lines = [line.rstrip() for line in open(path, errors="replace")]
    figures = {}
    bench_depth = None
    built_depth = None
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
        match = PHASE_LATENCY.match(line)
        if match:
            figures[f"uncontended_latency_from_s{int(match.group(1)):02d}"] = match.group(2)
        match = BENCH_DEPTH.match(line)
        if match:
            bench_depth = int(match.group(1))
        match = DESIGN_DEPTH.match(line)
        if match:
            built_depth = (int(match.group(1)), int(match.group(2)))
    fails = [line for line in lines if "BENCH FAIL" in line]
    last = next((line for line in reversed(lines) if line.strip()), "")
    if fails:
        return fails[0], figures
    if last != "BENCH PASS":
        return f"last line is not BENCH PASS: {last[:100]}", figures
    if bench_depth != depth:
        return f"bench ran at queue depth {bench_depth}, expected {depth}", figures
    if built_depth != (depth, depth):
        shown = "no depth line" if built_depth is None else \
            f"QUEUE_DEPTH {built_depth[0]} and update queues of {built_depth[1]} entries"
        return f"design built with {shown}, expected {depth}", figures
    return None, figures


# ----------------------------------------------------------------------------
# All runs and the comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Top-level bench at several queue depths, figures compared.")
    parser.add_argument("--sim", help="simulator command (none: compare the logs in --work)")
    parser.add_argument("--top-option", default="", help="simulator option naming a top module")
    parser.add_argument("--parameter-option", default="", help="simulator option setting a parameter of the tops")
    parser.add_argument("--sources", help="file list of the bench, paths relative to --root")
    parser.add_argument("--root", default=".", help="project folder, where the bench runs")
    parser.add_argument("--top", default="scheduler_tb")
    parser.add_argument("--depth-top", default="queue_depth", help="module that sets the design's depth")
    parser.add_argument("--depth-source", help="source of that module")
    parser.add_argument("--depths", nargs="+", type=int, required=True, help="reference depth first")
    parser.add_argument("--run", action="append", required=True, help="NAME=PLUSARGS")
    parser.add_argument("--figures", nargs="+", required=True, help="figures that must be printed")
    parser.add_argument("--work", required=True, help="folder of the logs")
    options = parser.parse_args()

    runs = []
    for text in options.run:
        name, _, plusargs = text.partition("=")
        runs.append((name, plusargs))
    reference = options.depths[0]
    simulating = bool(options.sim)

    if simulating:
        needed = [options.sources, options.depth_source]
        missing = [path for path in needed if not path or not os.path.isfile(path)]
        if not missing:
            sources = read_sources(options.sources, options.root) + [os.path.abspath(options.depth_source)]
            missing = [path for path in sources if not os.path.isfile(path)]
        if missing:
            print(f"depths: FAIL missing file {missing[0]}")
            sys.exit(1)
        os.makedirs(options.work, exist_ok=True)

    # Runs
    passed = failed = 0
    figures = {}
    for name, plusargs in runs:
        for depth in options.depths:
            seconds = 0.0
            reason = None
            if simulating:
                reason, seconds = simulate(options, sources, name, plusargs, depth)
            log_reason, figures[name, depth] = read_log(os.path.join(options.work, log_name(name, depth)), depth)
            reason = reason or log_reason
            if reason:
                print(f"FAIL {name} at depth {depth}: {reason}, log {os.path.join(options.work, log_name(name, depth))}")
                failed += 1
            else:
                print(f"PASS {name} at depth {depth}" + (f" ({seconds:.1f} s)" if simulating else ""))
                passed += 1

    # Figures against the reference depth
    printed = set()
    for name, _ in runs:
        printed |= set(figures[name, reference])
    for figure in options.figures:
        if figure not in printed:
            print(f"FAIL figure {figure}: not printed by any run at depth {reference}")
            failed += 1
    for name, _ in runs:
        for depth in options.depths[1:]:
            differences = []
            for figure in sorted(set(figures[name, reference]) | set(figures[name, depth])):
                values = (figures[name, reference].get(figure), figures[name, depth].get(figure))
                if None in values:
                    where = depth if values[1] is None else reference
                    differences.append(f"{figure} missing at depth {where}")
                elif values[0] != values[1]:
                    differences.append(f"{figure} {values[1]}, against {values[0]} at depth {reference}")
            if differences:
                print(f"FAIL {name} figures at depth {depth}: " + "; ".join(differences))
                failed += 1
            elif not figures[name, depth]:
                print(f"PASS {name} prints no figures at depth {depth}, as at depth {reference}")
                passed += 1
            else:
                print(f"PASS {name} figures at depth {depth} equal to depth {reference}")
                passed += 1

    # Table
    print(f"{'figure':32}" + "".join(f"{'depth ' + str(depth):>10}" for depth in options.depths))
    for name, _ in runs:
        for figure in sorted(set().union(*(figures[name, depth] for depth in options.depths))):
            print(f"{figure:32}" + "".join(f"{figures[name, depth].get(figure, '-'):>10}" for depth in options.depths))
    print(f"depths: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
