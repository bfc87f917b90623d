#!/usr/bin/env python3
# ============================================================================
# xcheck.py : no unknown control output after reset
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

TIME_LIMIT_S = 1800
SUMMARY = re.compile(r"^XCHECK start_unknown=(\d+) control_unknown=(\d+) data_unknown=(\d+) core_cycles=(\d+) "
                     r"apb_cycles=(\d+) grants=(\d+) apb_transfers=(\d+) apb_errors=(\d+)\s*$")
APB_TRANSFERS = 11


def fail(label, message):
    print(f"xcheck {label}: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state run of the scheduler from an unknown start.")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--label", required=True, help="name of the design view in the result line")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--top", default="xcheck_tb")
    parser.add_argument("sources", nargs="+", help="design, models and testbench")
    options = parser.parse_args()
    label = options.label

    # Inputs
    missing = [path for path in options.sources if not os.path.isfile(path)]
    if missing:
        fail(label, f"missing file {missing[0]}")
    os.makedirs(options.work, exist_ok=True)
    file_list = os.path.join(options.work, f"{label}.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in options.sources) + "\n")

    # Run
    log_path = os.path.join(options.work, f"{label}.log")
    command = shlex.split(options.sim) + ["-f", file_list, "--top", options.top]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S).returncode
    except FileNotFoundError:
        fail(label, f"simulator {command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(label, f"simulation ran past {TIME_LIMIT_S} s, log {log_path}")

    # Result line
    summary = None
    for line in open(log_path, errors="replace"):
        match = SUMMARY.match(line.strip())
        if match:
            summary = [int(value) for value in match.groups()]
        elif line.startswith("xcheck:"):
            print(line.rstrip())
    if summary is None:
        fail(label, f"no result line in {log_path} (exit {status})")
    start_unknown, control_unknown, data_unknown, core_cycles, apb_cycles, grants, transfers, errors = summary
    figures = (f"control outputs unknown in {control_unknown} checks over {core_cycles} core_clk and {apb_cycles} "
               f"apb_clk cycles after reset; data outputs unknown in {data_unknown}; {grants} grants, "
               f"{transfers} APB transfers")

    if control_unknown > 0 or status != 0:
        fail(label, f"{figures}, exit {status}, log {log_path}")
    if not start_unknown:
        fail(label, f"the run did not start unknown, so it shows nothing ({figures})")
    if core_cycles == 0 or apb_cycles == 0 or grants == 0 or transfers != APB_TRANSFERS:
        fail(label, f"the traffic did not run ({figures})")
    print(f"xcheck {label}: PASS {figures}")


if __name__ == "__main__":
    main()
