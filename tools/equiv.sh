#!/bin/bash
# Proves a netlist of cheddar_mac equal to the RTL: tools/equiv.sh NETLIST WORK_DIR
set -euo pipefail

netlist=$(realpath "${1:-build/synth/cheddar_mac.v}")
stages=$(realpath "${SYNTH_DIR:-build/synth}/stages")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
threads=${THREADS:-8}
rtl=$(grep -v -e '^\s*$' -e '^\s*//' -e '^\s*#' rtl/files.f)

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "${2:-build/equiv}"
work=$(realpath "${2:-build/equiv}")
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference
# scan_out is tied low in the RTL and driven by the chains in a stitched netlist, so it leaves
# both designs. scan_en is held low in the job, which leaves the chains out of the comparison.
gatesyn ref --top cheddar_mac --lib "$cells" --lib "$sram" --remove-port scan_out \
    --findings "$work/in/findings.txt" --threads "$threads" -o "$work/in/ref.v" $rtl

python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r"\s*,\s*scan_out\b|\bscan_out\s*,\s*", "", head, count=1)
rest = re.sub(r"\boutput(\s+\[7:0\])?\s+scan_out\s*;", r"wire\1 scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
EOF
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cheddar_mac'
verilog_design2_top: 'cheddar_mac'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
