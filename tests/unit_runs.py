#!/usr/bin/env python3
# ============================================================================
# unit_runs.py : unit testbenches at their own and the frozen depth
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

FROZEN_DEPTH = 4
TIME_LIMIT_S = 300
DEPTH_PARAMETER = re.compile(r"^\s*parameter\s+int\s+QUEUE_DEPTH\s*=\s*(\d+)", re.M)
ERROR_LINE = re.compile(r"^(ERROR|FATAL|%Error|BENCH FAIL)|\bFAIL\b|\b[1-9]\d* failed\b")
HEADING_RULE = re.compile(r"^(=+|-+)\s*$")
MISS_ITEM = re.compile(r"^\*\s+``([A-Za-z0-9_]+)``")


# ----------------------------------------------------------------------------
# Runs and listed misses
# ----------------------------------------------------------------------------

def plan_runs(bench_dir):
    runs = []
    for file_name in sorted(os.listdir(bench_dir)):
        if not file_name.endswith("_tb.sv"):
            continue
        path = os.path.join(bench_dir, file_name)
        bench = file_name[:-3]
        match = DEPTH_PARAMETER.search(open(path, errors="replace").read())
        written = int(match.group(1)) if match else None
        runs.append({"name": bench, "bench": bench, "path": path, "depth": written, "override": False})
        if written is not None and written != FROZEN_DEPTH:
            runs.append({"name": f"{bench}_depth{FROZEN_DEPTH}", "bench": bench, "path": path,
                         "depth": FROZEN_DEPTH, "override": True})
    return runs


def listed_misses(path, section):
    misses = {}
    lines = open(path, errors="replace").read().splitlines()
    inside = False
    for number, line in enumerate(lines):
        following = lines[number + 1] if number + 1 < len(lines) else ""
        if HEADING_RULE.match(following) and line.strip():
            inside = line.strip() == section
            continue
        match = MISS_ITEM.match(line)
        if inside and match:
            misses[match.group(1)] = line[match.end():].strip(" :")
    return misses


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

def pass_patterns(run):
    bench = re.escape(run["bench"])
    if run["depth"] is None:
        return [re.compile(r"^BENCH PASS$"), re.compile(rf"^{bench}: 1 passed, 0 failed$"),
                re.compile(rf"^{bench} PASS\b")]
    depth = rf" QUEUE_DEPTH={run['depth']}"
    return [re.compile(rf"^{bench}{depth}: 1 passed, 0 failed$"), re.compile(rf"^{bench}{depth} PASS\b")]


def simulate(run, options, sources):
    log_path = os.path.join(options.work, f"{run['name']}.log")
    command = shlex.split(options.sim) + sources + [run["path"], options.top_option, run["bench"]]
    if run["override"]:
        command += [options.parameter_option, f"QUEUE_DEPTH={run['depth']}"]
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            log.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
            log.flush()
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S).returncode
    except FileNotFoundError:
        return f"simulator {command[0]} not found", log_path, 0.0
    except subprocess.TimeoutExpired:
        return f"no end after {TIME_LIMIT_S} s", log_path, float(TIME_LIMIT_S)
    seconds = time.monotonic() - start

    lines = [line.rstrip() for line in open(log_path, errors="replace")][1:]
    errors = [line.strip() for line in lines if ERROR_LINE.search(line.strip())]
    patterns = pass_patterns(run)
    passed = any(pattern.search(line.strip()) for line in lines for pattern in patterns)
    if status != 0:
        return f"exit {status}" + (f", {errors[0]}" if errors else ""), log_path, seconds
    if errors:
        return errors[0], log_path, seconds
    if not passed:
        return "no pass line", log_path, seconds
    return None, log_path, seconds


# ----------------------------------------------------------------------------
# All runs
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Unit testbench runs with listed misses.")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--top-option", required=True, help="simulator option naming the top module")
    parser.add_argument("--parameter-option", required=True, help="simulator option setting a parameter of the top")
    parser.add_argument("--benches", required=True, help="folder of the *_tb.sv files")
    parser.add_argument("--misses", required=True, help="document that lists the misses")
    parser.add_argument("--section", default="Listed misses", help="title of the section that lists them")
    parser.add_argument("--strict", action="store_true", help="listed misses fail too")
    parser.add_argument("--work", required=True, help="folder for the logs")
    parser.add_argument("sources", nargs="+", help="design and simulation models")
    options = parser.parse_args()

    missing = [path for path in options.sources + [options.misses] if not os.path.isfile(path)]
    if missing:
        print(f"unit: FAIL missing file {missing[0]}")
        sys.exit(1)
    runs = plan_runs(options.benches)
    if not runs:
        print(f"unit: FAIL no *_tb.sv in {options.benches}")
        sys.exit(1)
    misses = listed_misses(options.misses, options.section)
    unknown = sorted(set(misses) - {run["name"] for run in runs})
    os.makedirs(options.work, exist_ok=True)
    sources = [os.path.abspath(path) for path in options.sources]

    passed = failed = missed = 0
    for run in runs:
        reason, log_path, seconds = simulate(run, options, sources)
        depth = "" if run["depth"] is None else f", QUEUE_DEPTH {run['depth']}"
        if reason is None and run["name"] in misses:
            print(f"FAIL {run['name']}: passes{depth} but is listed as a miss in {options.misses}")
            failed += 1
        elif reason is None:
            print(f"PASS {run['name']} ({seconds:.1f} s{depth})")
            passed += 1
        elif run["name"] in misses:
            print(f"MISS {run['name']}: {reason} (listed: {misses[run['name']]}), log {log_path}")
            missed += 1
        else:
            print(f"FAIL {run['name']}: {reason}, log {log_path}")
            failed += 1
    for name in unknown:
        print(f"FAIL {name}: listed as a miss but no such run")
        failed += 1

    if missed:
        counted = "miss, which fails" if missed == 1 else "misses, which fail"
        print(f"unit: {missed} listed {counted} the target" if options.strict else
              f"unit: {missed} listed {'miss' if missed == 1 else 'misses'}")
    print(f"unit: {passed} passed, {failed + (missed if options.strict else 0)} failed")
    sys.exit(1 if failed or (options.strict and missed) else 0)


if __name__ == "__main__":
    main()
