# Global route, repair, and antenna repair

source flow/setup.tcl

read_db $layout_dir/4_cts.odb
source flow/timing.tcl
define_shift_scenes
set ::clock_tree_built 1
read_constraints
source $tech_setup
keep_clock_cells

# Global route
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/5_grt_congestion.rpt -verbose

# Timing stays on the placement estimate, as at the clock tree. Global
# routes carry about a gcell of extra wire at every pin, so no one factor on
# them fits: at 0.79, short nets read a third long and long nets a quarter
# short, and repair resized cells against wires that sign-off never sees.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair
global_route -start_incremental
repair_design
set grt_worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
if {!$grt_repair_short_only || $grt_worst < $tech(margin,grt)} {
    repair_timing -setup -setup_margin $tech(margin,grt)
} else {
    puts [format "setup repair left out: worst slack %.3f ns, margin %.2f ns" $grt_worst $tech(margin,grt)]
}
repair_timing -hold
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion.rpt

# Global route stops with an error where edges lack tracks. Edges over the
# adjusted capacity alone still have free tracks and are only counted. The
# router writes no report when no edge is over.
set over 0
if {[file exists $report_dir/5_grt_congestion.rpt]} {
    set report [open $report_dir/5_grt_congestion.rpt]
    set over [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "gcell edges over the adjusted capacity: $over"

# Antennas
repair_antennas $antenna_diode
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/5_grt_antennas.rpt

estimate_parasitics -placement
report_stage 5_grt
write_checkpoint_files 5_grt
