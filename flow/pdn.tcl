# Power grid for the cells and the SRAMs

source flow/setup.tcl

read_db $layout_dir/1_floorplan.odb
source $tech_setup

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 straps are 6 um wide at 25.2 um from the next one, which keeps
# them clear of the 5 um spacing that lines over 5 um wide need beside
# each other.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 runs parallel to the rails, so each strap is centred on a row and the
# pitch is a whole number of row pairs. A strap near a rail blocks the rail's
# via stacks, and pdngen then fails to repair the rows beside the SRAMs.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 52.92 -offset 13.23
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAM supply pins run upright on Metal4 over the whole macro. Metal5
# straps cross them and carry the supply up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies
write_checkpoint_files 2_pdn
