# Fill, detailed route and the extracted timing

source flow/setup.tcl

read_db $layout_dir/5_grt.odb
source flow/timing.tcl
define_shift_scenes
set ::clock_tree_built 1
read_constraints
source $tech_setup
keep_clock_cells

# Fill
# Decap cells placed after routing break the kit's M1.b rule, so release
# 1.0 takes spacer cells only. Placed here, ahead of the router, they are
# clean.
filler_placement [expr {[llength $row_fill_cells] ? $row_fill_cells : $tech(fillers)}]
global_connect
check_placement -verbose

# Detailed route
set_routing_layers -signal [join $signal_layers -]
detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] \
    -output_drc $report_dir/6_drt_drc.rpt

# The router adds diodes where bridges cannot cure an antenna
global_connect
check_placement -verbose

set drc_file [open $report_dir/6_drt_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "router violations: $router_violations"
set antenna_violations [check_antennas -report_file $report_dir/6_drt_antennas.rpt]
puts "antenna violations: $antenna_violations"

# Extraction drops the router's patches, so the checkpoint is written first.
write_checkpoint_files 6_drt

read_extracted_parasitics $layout_dir/6_drt
report_stage 6_drt

if {$router_violations > 0 || $antenna_violations > 0} {
    error "$router_violations router violations and $antenna_violations antenna violations remain"
}
