#!/bin/sh
# ============================================================================
# eqcheck_job.sh : job file of the proof of the placed netlist
# ============================================================================

# Usage: eqcheck_job.sh LIBRARIES... > in/job.yaml, with the inputs in in/

libraries=""
for library in "$@"; do
  libraries="$libraries${libraries:+, }'$library'"
done

cat <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/reference.v.boxes']
verilog_design1_top: 'scheduler'
verilog_design2_top: 'scheduler'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: 8
log_file: 'eqcheck.log'
report_json: 'eqcheck.json'
JOB
