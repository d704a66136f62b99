# Global placement, scan stitching, repair and legal placement

source flow/setup.tcl

read_db $layout_dir/2_pdn.odb

# scan_en stays free of case analysis, so that the repair gives its load on
# every flop a buffer tree and the scan paths are timed too.
set scan_enable_free 1
read_sdc $func_sdc
source $tech_setup

# Global placement
if {$place_timing_driven} {
    global_placement -timing_driven -density $place_density
} else {
    global_placement -density $place_density
}

# Spares, then the scan chains
if {$spare_plan ne ""} {
    source flow/spare_cells.tcl
}
source flow/scan_stitch.tcl

# Repair and legalisation
estimate_parasitics -placement
repair_design
if {$place_repair_setup} {
    set_gate_early_clock $place_gate_early
    repair_timing -setup -setup_margin $tech(margin,place)
}
detailed_placement
global_connect
check_placement -verbose

# Checks
check_macros
check_supplies
check_setup -verbose > $report_dir/3_place_setup.rpt
set report [open $report_dir/3_place_setup.rpt]
set setup_warnings [read $report]
close $report
if {[regexp -nocase {unconstrained endpoint} $setup_warnings]} {
    error "unconstrained endpoints, listed in $report_dir/3_place_setup.rpt"
}

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 3 > $report_dir/3_place_paths.rpt
report_design_area

# Every endpoint's slack with scan_en held low, as sign-off times func, for
# the correlation of this checkpoint with sign-off
set_case_analysis 0 [get_ports scan_en]
set slacks {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    lappend slacks [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set file [open $report_dir/3_place.endpoints.txt w]
puts $file [join $slacks \n]
close $file

write_checkpoint_files 3_place
