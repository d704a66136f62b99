#!/bin/bash
# Registers whose next state differs between two netlists of cheddar_mac:
# tools/netlist_compare.sh OLD NEW WORK_DIR. The report lists every point that
# differs and every register without a partner. It exits 0 whether or not the
# netlists differ, and 1 when the comparison could not decide.
set -euo pipefail

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
threads=${THREADS:-8}

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"
cp "$1" "$work/in/old.v"
cp "$2" "$work/in/new.v"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/old.v']
  - ['in/new.v']
verilog_design1_top: 'cheddar_mac'
verilog_design2_top: 'cheddar_mac'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
threads: $threads
max_reported_differences: 100000
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0|1) python3 -c 'import json, sys; d = json.load(open("report.json")).get("diagnosis", {}); sys.exit(1 if d.get("undecided") else 0)' ;;
    *) echo "the comparison ended without an answer (exit $status)"; exit 1 ;;
esac
