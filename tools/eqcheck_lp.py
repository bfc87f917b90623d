#!/usr/bin/env python3
# ============================================================================
# eqcheck_lp.py : proofs of the gated part against release 1.2
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4*", "DFFLQ*", "DFFASR*", "DHL*", "DLL*"]

# ----------------------------------------------------------------------------
# Jobs: name, top module, part RTL patch, parameters
# ----------------------------------------------------------------------------

# update_queue_in_bank is release 1.2's counter bank with the part's update
# queue, because the queue's gate relies on the bank issuing valid entries
# alone, which a proof of the queue by itself leaves free.
UNITS = [
    ("request_ingress", "request_ingress", None, []),
    ("egress_credit", "egress_credit", None, []),
    ("matcher", "matcher", None, []),
    ("control_registers", "control_registers", None, []),
    ("update_queue", "update_queue", None, ["QUEUE_DEPTH=4"]),
    ("update_queue_in_bank", "counter_bank", None, ["QUEUE_DEPTH=4"]),
    ("counter_bank", "counter_bank", None, ["QUEUE_DEPTH=4"]),
]


def run(command, log, cpus, cwd=None):
    with open(log, "w") as out:
        return subprocess.run(["taskset", "-c", cpus] + command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


def add_test_enable(source_dir, top):
    """Give the release's module the part's extra input, unread, so that the ports match."""
    for name in os.listdir(source_dir):
        path = os.path.join(source_dir, name)
        text = open(path).read()
        header = re.search(r"module\s+%s\b.*?\);" % top, text, re.S)
        if not header:
            continue
        if "test_enable" in header.group(0):
            return
        reset = re.search(r"\n(\s*)input\s+logic\s+reset\s*,\n", text[header.start():header.end()])
        if not reset:
            sys.exit("eqcheck_lp: FAIL no reset input in module %s" % top)
        place = header.start() + reset.end()
        text = text[:place] + "%sinput  logic test_enable,\n" % reset.group(1) + text[place:]
        open(path, "w").write(text)
        return
    sys.exit("eqcheck_lp: FAIL module %s not found in %s" % (top, source_dir))


def release_bank_with_part_queue(release, part, folder):
    """Release 1.2's RTL with the part's update queue, its test_enable wired from the bank."""
    shutil.copytree(release, folder, ignore=shutil.ignore_patterns("sim"))
    shutil.copy(os.path.join(part, "update_queue.sv"), os.path.join(folder, "update_queue.sv"))
    add_test_enable(folder, "counter_bank")
    path = os.path.join(folder, "counter_bank.sv")
    text = open(path).read()
    text, count = re.subn(r"(u_update_queue \(\n(\s*)\.clock\s*\(clock\),\n\s*\.reset\s*\(reset\),\n)",
                          r"\1\2.test_enable (test_enable),\n", text)
    if count != 1:
        sys.exit("eqcheck_lp: FAIL the update queue of counter_bank.sv was not found")
    open(path, "w").write(text)


def job_file(folder, top, libraries, clocks, constant, threads, budget):
    quoted = ", ".join("'%s'" % library for library in libraries)
    lines = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/netlist.v', 'in/golden.v.boxes']",
        "verilog_design1_top: '%s'" % top,
        "verilog_design2_top: '%s'" % top,
        "liberty_files: [%s]" % quoted,
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock_gates: as_enables",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in clocks),
        "constants: {%s: 0}" % constant,
        "hints: ['in/stages']",
        "budget_wall_s: %d" % budget,
        "threads: %d" % threads,
        "max_reported_differences: 100000",
        "log_file: 'eqcheck.log'",
        "report_json: 'eqcheck.json'",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    open(os.path.join(folder, "in", "job.yaml"), "w").write("\n".join(lines) + "\n")


def register_group(name):
    """Register name without bit indexes or the cell suffix, for the table."""
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name.split(":")[0])
    return re.sub(r"\[\d+\]", "[*]", name)


def summarize(folder):
    result = {"verdict": "NO-REPORT", "exit": None, "first": "", "frames": "", "failing": 0,
              "undecided": 0, "groups": {}}
    out = os.path.join(folder, "eqcheck.out")
    if os.path.exists(out):
        for line in open(out):
            found = re.search(r"Verdict: (\S+) \(exit (\d+)\)", line)
            if found:
                result["verdict"], result["exit"] = found.group(1), int(found.group(2))
    report = os.path.join(folder, "eqcheck.json")
    if os.path.exists(report):
        data = json.load(open(report))
        differences = data.get("comparison", {}).get("differences", [])
        if differences:
            result["first"] = differences[0].get("candidate", "")
            result["frames"] = differences[0].get("frames", "")
        diagnosis = data.get("diagnosis", {}) or {}
        result["failing"] = diagnosis.get("failing_found", 0)
        result["undecided"] = diagnosis.get("undecided", 0)
        for point in diagnosis.get("failing", []):
            group = register_group(point.get("candidate", ""))
            result["groups"][group] = result["groups"].get(group, 0) + 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--release", required=True, help="release 1.2's RTL folder")
    parser.add_argument("--part", required=True, help="the gated part's RTL folder")
    parser.add_argument("--netlist", help="the part's synthesized netlist of the whole block")
    parser.add_argument("--stages", help="the stages folder of that synthesis")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--jobs", nargs="*", help="names of the jobs to run, all by default")
    parser.add_argument("--patch", action="append", default=[], help="JOB=FILE, a patch of the part's RTL for one job")
    parser.add_argument("--cpus", default="0-3")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    os.makedirs(work, exist_ok=True)
    tool_lib = [word for library in args.lib for word in ("--lib", library)]

    jobs = list(UNITS)
    for item in args.patch:
        name, patch = item.split("=", 1)
        base = next((job for job in UNITS if job[0] == name.split("+")[0]), None)
        if base is None:
            sys.exit("eqcheck_lp: FAIL no unit for patch job %s" % name)
        jobs.append((name, base[1], os.path.realpath(patch), base[3]))
    if args.netlist:
        jobs.append(("scheduler", "scheduler", None, []))
    if args.jobs:
        unknown = set(args.jobs) - {job[0] for job in jobs}
        if unknown:
            sys.exit("eqcheck_lp: FAIL unknown jobs %s" % ", ".join(sorted(unknown)))
        jobs = [job for job in jobs if job[0] in args.jobs]

    results = []
    for name, top, patch, parameters in jobs:
        folder = os.path.join(work, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "in"))
        start = time.time()

        # Reference of release 1.2
        golden_rtl = os.path.join(folder, "golden_rtl")
        shutil.copytree(args.release, golden_rtl, ignore=shutil.ignore_patterns("sim"))
        if top != "scheduler":
            add_test_enable(golden_rtl, top)
        golden_sources = sorted(os.path.join(golden_rtl, name) for name in os.listdir(golden_rtl) if name.endswith(".sv"))
        parameter_words = [word for parameter in parameters for word in ("-G", parameter)]
        status = run(["gatesyn", "ref", "--top", top] + parameter_words + tool_lib +
                     ["-o", "in/golden.v", "--findings", "findings.txt"] + golden_sources,
                     os.path.join(folder, "reference.log"), args.cpus, cwd=folder)
        if status != 0:
            results.append((name, {"verdict": "REFERENCE-FAILED", "exit": status}, time.time() - start))
            continue

        # Netlist of the part
        if top == "scheduler":
            shutil.copy(args.netlist, os.path.join(folder, "in", "netlist.v"))
            shutil.copytree(args.stages, os.path.join(folder, "in", "stages"))
        else:
            part_rtl = os.path.join(folder, "part", "rtl")
            shutil.copytree(args.part, part_rtl, ignore=shutil.ignore_patterns("sim"))
            if patch:
                status = subprocess.run(["patch", "-s", "-p1", "-d", os.path.join(folder, "part"), "-i", patch]).returncode
                if status != 0:
                    results.append((name, {"verdict": "PATCH-FAILED", "exit": status}, time.time() - start))
                    continue
            if name.split("+")[0] == "update_queue_in_bank":
                hybrid = os.path.join(folder, "hybrid")
                release_bank_with_part_queue(args.release, part_rtl, hybrid)
                part_rtl = hybrid
            part_sources = sorted(os.path.join(part_rtl, name) for name in os.listdir(part_rtl) if name.endswith(".sv"))
            dont_use = [word for pattern in DONT_USE for word in ("--dont-use", pattern)]
            status = run(["gatesyn", "--top", top] + parameter_words + tool_lib + dont_use +
                         ["--same-polarity", "--registers", "keep", "--effort", "medium", "--period", "1250",
                          "--threads", str(args.threads), "--stages", "in/stages", "-o", "in/netlist.v"] + part_sources,
                         os.path.join(folder, "synthesis.log"), args.cpus, cwd=folder)
            if status != 0:
                results.append((name, {"verdict": "SYNTHESIS-FAILED", "exit": status}, time.time() - start))
                continue

        # Proof
        clocks = ["core_clk", "apb_clk"] if top == "scheduler" else ["clock"]
        constant = "scan_en" if top == "scheduler" else "test_enable"
        job_file(folder, top, args.lib, clocks, constant, args.threads, args.budget)
        run(["eqcheck", "--config", "in/job.yaml"], os.path.join(folder, "eqcheck.out"), args.cpus, cwd=folder)
        results.append((name, summarize(folder), time.time() - start))

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------

    lines = ["%-28s %-18s %4s %7s %9s %8s  %s" % ("job", "verdict", "exit", "failing", "undecided", "seconds", "first difference")]
    for name, result, seconds in results:
        first = ""
        if result.get("first"):
            first = "%s in frame %s" % (result["first"], result["frames"])
        lines.append("%-28s %-18s %4s %7s %9s %8.0f  %s" % (
            name, result["verdict"], result["exit"], result.get("failing", ""), result.get("undecided", ""), seconds, first))
        for group, count in sorted(result.get("groups", {}).items()):
            lines.append("%-28s   failing %5d  %s" % ("", count, group))
    table = "\n".join(lines) + "\n"
    open(os.path.join(work, "summary.txt"), "w").write(table)
    sys.stdout.write(table)

    proved = sum(1 for _, result, _ in results if result["verdict"] == "EQUIVALENT" and result["exit"] == 0)
    print("eqcheck_lp: %d passed, %d failed" % (proved, len(results) - proved))
    return 0 if proved == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
