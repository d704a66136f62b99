# Synthesis of cheddar_mac for the slow corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_dir $::env(TECH_DIR)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries, the SRAM's last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
flow_source $tech_dir/wire_rc.tcl

proc read_list {path} {
    set file [open $path]
    set words {}
    foreach line [split [read $file] \n] {
        set line [string trim [regsub {(//|#).*} $line ""]]
        if {$line ne ""} { lappend words {*}$line }
    }
    close $file
    return $words
}

# Cells
# Scan flops come in at the floorplan and delay cells only in hold repair, so synthesis maps
# to plain flops and never pads a path.
set_dont_use [concat [read_list $tech_dir/dont_use.txt] [read_list $tech_dir/hold_buffers.txt] sg13g2_sdf*]
lassign [read_list $tech_dir/ties.txt] high_cell high_pin low_cell low_pin
set_tie_cells -high [list $high_cell $high_pin] -low [list $low_cell $low_pin]

# Design
set parameters {}
if {[info exists ::env(WINDOW)] && $::env(WINDOW) ne ""} {
    set parameters [list -parameter WINDOW=$::env(WINDOW)]
}
read_rtl -top cheddar_mac {*}$parameters [read_list rtl/files.f]

# Registers keep their names and places, constant and equal ones too, so that the sign-off's
# register-by-register comparison with the RTL finds every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/cheddar_mac_func.sdc

# A clock gate whose enable is constant would otherwise be removed with its enable.
set_dont_touch [get_cells -hierarchical -filter "ref_name == [lindex [read_list $tech_dir/clock_gate.txt] 0]"]

synthesize -stages $out/stages

# Results
write_netlist -flat $out/cheddar_mac.v
write_register_record -flat $out/registers.tsv
report_cell_usage -flat > $out/cells.rpt
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
