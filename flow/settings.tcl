# Layout settings by stage

# Floorplan
set die_aspect_ratio    1.6
set die_margin_x        32.0
set die_margin_y        20.0

# The strips beside the SRAM bands set the core area. With the first netlist
# (0.377 mm2 of cells after the scan swap) 272 um gives 53.6% at the start.
set side_strip_width    272.0

# SRAM bands
set sram_master         RM_IHPSG13_1P_512x64_c2_bm_bist
set south_band_pattern  *u_retry_buffer*
set north_band_pattern  *u_reorder_buffer*
set sram_channel        80.0

# Every wire between a channel and the middle region passes the gap between
# the SRAM columns. Global routing overflowed at its mouths with 40 um.
set sram_column_gap     56.0
set sram_halo_x         4.0
set sram_halo_y         2.0

# Pins by interface: port pattern, die edge, part of that edge
set pin_sides {
    phy_tx_*    {left lower}
    phy_rx_*    {left upper}
    host_tx_*   {right lower}
    host_rx_*   {right upper}
    axi_*       {top east}
    core_clk    {bottom middle}
    reg_clk     {bottom middle}
    scan_clk    {bottom middle}
    core_rst_n  {bottom middle}
    reg_rst_n   {bottom middle}
    scan_mode   {bottom middle}
    scan_en     {bottom middle}
    scan_in*    {bottom middle}
    scan_out*   {bottom middle}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2

# Routing
set signal_layers       {Metal1 Metal5}

# Scan
set scan_chain_count    8
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set clock_roots         {core_clk reg_clk}

# Placement
set place_density       0.55
set place_timing_driven 1
