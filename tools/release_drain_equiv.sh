#!/bin/bash
# Sequential equivalence of the release cut with the surviving mutant ~drain_active:
# tools/release_drain_equiv.sh WORK_DIR [mutant|original]. With "original" the
# candidate is the unmutated unit, which shows that the job itself can pass.
set -euo pipefail

candidate=${2:-mutant}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
threads=${THREADS:-4}
cut="rtl/mac_clock_gate.v rtl/mac_sram_512x64.v rtl/mac_rx_scoreboard.v rtl/mac_reorder_buffer.v formal/release_cut.v"

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"

# The mutant under the original module name, so that the cut takes it unchanged
cp rtl/mac_rx_release.v "$work/in/mac_rx_release.v"
if [ "$candidate" = mutant ]; then
    patch -s "$work/in/mac_rx_release.v" < formal/release_drain_mutant.patch
    sed -i 's/^module mac_rx_release_mutant (/module mac_rx_release (/' "$work/in/mac_rx_release.v"
fi

# The original cut as the reference, and the candidate synthesized
gatesyn ref --top release_cut --lib "$cells" --lib "$sram" --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $cut rtl/mac_rx_release.v
gatesyn --top release_cut --lib "$cells" --lib "$sram" --threads "$threads" --same-polarity \
    -o "$work/in/net.v" $cut "$work/in/mac_rx_release.v" > "$work/synth.log" 2>&1

# Both copies start from one reset, and registers without a reset power up alike
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'release_cut'
verilog_design2_top: 'release_cut'
liberty_files: ['$cells', '$sram']
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
unset_registers: coupled
golden_x: free
coarse_cells: true
clock: ['clk']
threads: $threads
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
