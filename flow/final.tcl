# Final database, netlists, constraints and the extracted timing

source flow/setup.tcl

read_db $layout_dir/[expr {$route_eco_rounds > 0 ? "6_eco" : "6_drt"}].odb
source flow/timing.tcl
define_shift_scenes
source $tech_setup

# Checks
global_connect
check_placement -verbose
check_supplies
check_macros
set bare_nets [clock_nets_without_tree]
if {[llength $bare_nets] > 0} {
    error "clock nets without a tree: $bare_nets"
}
write_checkpoint_files 7_final

# Netlists
# The one with supply pins is for LVS, the other for simulation and sign-off.
write_verilog $layout_dir/7_final.v
write_verilog -include_pwr_gnd $layout_dir/7_final_pg.v

# Constraints as sign-off reads them, with scan_en held in func mode
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
write_sdc -mode func $layout_dir/7_final.sdc

# The chip's own drivers reach the ports, so the timing views are written
# from the constraints without their driving cells. Each arc would otherwise
# carry the delay of sg13g2_buf_2.
set source [open $func_sdc]
set target [open $layout_dir/7_final_views.sdc w]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $target $line
    }
}
close $source
close $target

# Timing
read_constraints
read_extracted_parasitics $layout_dir/7_final
report_stage 7_final
