# Cheddar-MAC functional mode, 125 MHz speed grade (release 2.0)
#
# As the 115 MHz file but for the periods: core_clk 8.00 ns, reg_clk 16.00 ns by division,
# and the budgets that are half a period (resets, scan ports). The neighbours' port delays
# stay in nanoseconds, as the specification's limits give them.

# Clocks
create_clock -name core_clk -period 8.00 [get_ports core_clk]
# reg_clk is core_clk divided by two in the chip's clock unit and rises with every other core_clk
# edge, so the crossings between the two domains are ordinary single-cycle paths.
create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 2 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The chip may deliver reg_clk up to 0.18 ns before or after core_clk, as it may for release 1.4, so the
# crossings carry that skew on top of the uncertainty.
foreach {launch capture} {core_clk reg_clk reg_clk core_clk} {
    set_clock_uncertainty -setup 0.44 -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold 0.23 -from [get_clocks $launch] -to [get_clocks $capture]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Holding scan_mode low makes both clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# Sign-off holds scan_en low here. The flow sets scan_enable_free to leave it open, so that hold
# repair also sees the scan paths, which share these clock trees in shift mode.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# PHY, core_clk
set phy_inputs [get_ports {phy_tx_ready phy_rx_valid phy_rx_data* phy_rx_start phy_rx_end phy_rx_error}]
set phy_outputs [get_ports {phy_tx_valid phy_tx_data* phy_tx_start phy_tx_end}]
set_input_delay {*}$core_outside -max 3.50 $phy_inputs
set_input_delay {*}$core_outside -min 0.00 $phy_inputs
set_output_delay {*}$core_outside -max 3.50 $phy_outputs
set_output_delay {*}$core_outside -min 0.00 $phy_outputs

# Host streams, core_clk
set host_inputs [get_ports {host_tx_valid host_tx_data* host_tx_last host_rx_ready}]
set host_outputs [get_ports {host_tx_ready host_rx_valid host_rx_data* host_rx_last}]
set_input_delay {*}$core_outside -max 4.35 $host_inputs
set_input_delay {*}$core_outside -min 0.00 $host_inputs
set_output_delay {*}$core_outside -max 4.35 $host_outputs
set_output_delay {*}$core_outside -min 0.00 $host_outputs

# AXI4-Lite, reg_clk
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$reg_outside -max 7.80 $axi_inputs
set_input_delay {*}$reg_outside -min 0.00 $axi_inputs
set_output_delay {*}$reg_outside -max 7.80 $axi_outputs
set_output_delay {*}$reg_outside -min 0.00 $axi_outputs

# Resets, half the period of their own clock
set_input_delay {*}$core_outside -max 4.00 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.00 [get_ports core_rst_n]
set_input_delay {*}$reg_outside -max 8.00 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0.00 [get_ports reg_rst_n]

# Scan ports, half the core period
# Chains on the register tree end at scan_out too. Their last flop launches on a reg_clk edge,
# which is also a core_clk edge, so core_clk gives them the tighter of the two budgets.
# scan_clk reaches only the unselected side of the clock muxes here and is constrained like
# the other scan inputs so that no input is left without a delay.
set scan_inputs [get_ports {scan_clk scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 4.00 $scan_inputs
set_input_delay {*}$core_outside -min 0.00 $scan_inputs
set_output_delay {*}$core_outside -max 4.00 $scan_outputs
set_output_delay {*}$core_outside -min 0.00 $scan_outputs
