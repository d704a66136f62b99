#!/bin/bash
# Sequential equivalence of one unit with a surviving mutant:
# tools/survivor_equiv.sh WORK_DIR TOP RTL_FILE MUTANT_PATCH RESET_CYCLES [mutant|original]
set -euo pipefail

top=$2
source_file=$3
mutant_patch=$4
reset_cycles=$5
candidate=${6:-mutant}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
threads=${THREADS:-3}
helpers="rtl/mac_clock_gate.v rtl/mac_crc8_d56.v rtl/mac_crc32_d64.v"

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"

# The mutant under the original module name
cp "$source_file" "$work/in/candidate.v"
if [ "$candidate" = mutant ]; then
    patch -s "$work/in/candidate.v" < "$mutant_patch"
    sed -i "s/^module ${top}_mutant /module $top /" "$work/in/candidate.v"
fi

# The original unit as the reference, and the candidate synthesized
gatesyn ref --top "$top" --lib "$cells" --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $helpers "$source_file"
gatesyn --top "$top" --lib "$cells" --threads "$threads" --same-polarity \
    -o "$work/in/net.v" $helpers "$work/in/candidate.v" > "$work/synth.log" 2>&1

# Both copies start from one reset, and registers without a reset power up alike
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells']
mode: reset
reset: {rst_n: 0}
reset_cycles: $reset_cycles
unset_registers: coupled
golden_x: free
coarse_cells: true
clock: ['clk']
threads: $threads
budget_wall_s: 300
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
