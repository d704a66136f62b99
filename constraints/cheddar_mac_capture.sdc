# Cheddar-MAC scan capture mode

# Clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Holding scan_mode high makes both clock muxes pass scan_clk, so the core and register trees run from one
# clock and the paths between them are single-cycle paths of scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# Holding scan_en low gives every flop its functional input and leaves each clock gate to its own enable,
# as in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Every port, half the scan period
# core_clk and reg_clk reach only the unselected side of the clock muxes here. They are
# constrained like the other inputs so that no input is left without a delay.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$scan_outside -max 20.0 $inputs
set_input_delay {*}$scan_outside -min 0.0 $inputs
set_output_delay {*}$scan_outside -max 20.0 $outputs
set_output_delay {*}$scan_outside -min 0.0 $outputs
