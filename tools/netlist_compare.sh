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
tools=$(dirname "$(realpath "$0")")

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/cut" "$work/report.json"
mkdir -p "$work/in"
cp "$1" "$work/in/old.v"
cp "$2" "$work/in/new.v"

# compare FOLDER: runs the job on FOLDER/in and leaves its exit code in status
compare() {
    cat > "$1/job.yaml" <<JOB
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
    status=0
    (cd "$1" && eqcheck --config job.yaml) || status=$?
}

# A run passes when every point is decided: exit 0 or 1, or no answer (2)
# for a difference that holds under the pairing of the registers but that no
# run from reset reached
answered() {
    case $status in
        0|1) ;;
        2) python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); sys.exit(0 if r.get("reasons") and r["reasons"][0]["code"] == "difference-under-a-guessed-pairing" else 1)' "$1" || return 1 ;;
        *) return 1 ;;
    esac
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])).get("diagnosis", {}); sys.exit(1 if d.get("undecided") else 0)' "$1"
}

compare "$work"
if answered "$work/report.json"; then
    exit 0
fi

# A point that reads a new register cannot be compared while that register
# has no partner, and eqcheck then compares nothing. The second run cuts the
# new registers into inputs of both netlists, so that each register of the
# old netlist is compared on its logic.
unpaired=$(python3 -c 'import json, sys; print(sum(1 for item in json.load(open(sys.argv[1])).get("diagnosis", {}).get("unmatched", []) if item.get("design") == "candidate"))' "$work/report.json")
if [ "$unpaired" -eq 0 ]; then
    echo "the comparison ended without an answer (exit $status)"
    exit 1
fi
mkdir -p "$work/cut/in"
python3 "$tools/cut_new_registers.py" --report "$work/report.json" --old "$work/in/old.v" --new "$work/in/new.v" \
    --old-out "$work/cut/in/old.v" --new-out "$work/cut/in/new.v"
mv "$work/report.json" "$work/report_first.json"
compare "$work/cut"
cp "$work/cut/report.json" "$work/report.json"
if ! answered "$work/report.json"; then
    echo "the comparison with the new registers cut ended without an answer (exit $status)"
    exit 1
fi
