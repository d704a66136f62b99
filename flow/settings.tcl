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
# Empty: the pins are placed by the sides above. A table of flow/pin_table.py
# gives each pin the shape that an earlier release's database has.
set pin_table           ""

# The clock pins keep to the middle of the south edge but lie under the gap
# between the SRAM columns, so that the clock trunk runs straight up the gap
# and never round an SRAM.
set gap_pins            {core_clk reg_clk scan_clk}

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

# Release 1.0 legalises after the design repair and leaves setup repair to
# the clock tree stage. A release that sets place_repair_setup repairs setup
# at placement to the stage's margin, with each clock gate's clock pin
# place_gate_early ns ahead of the registers' ideal clock, as the planned
# tree clocks it.
set place_repair_setup  0
set place_gate_early    0.0

# Spare cells come with the ECO of release 1.3 there. A one-pass tape-out
# database names its plan here, and gets the spares after global placement.
set spare_plan          ""

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so a leaf drives at
# most 8 sinks. The builder's skew limit includes its reserve for routing.
# At 0.15 ns the routed core tree read 0.21 ns, so it is held to 0.10 ns.
set cts_cluster_size    8
set cts_max_skew        0.10

# The adopted trees come from the tree builder. The hand-built trees of the
# fourth clock-tree attempt stay selectable (CTS_TREE=hand, or gated for the
# gated trees alone under the builder's root trees) to repeat that record.
# Their balance works in steps of one buffer, and counts the ungated
# registers 0.09 ns early, which is how much earlier than the gated ones
# sign-off found them against the placement estimate.
set cts_tree [expr {[info exists ::env(CTS_TREE)] ? $::env(CTS_TREE) : "builder"}]
set cts_hand_step           0.10
set cts_hand_leaf_step      0.13
set cts_hand_ungated_bias   0.09

# The crossings between core_clk and reg_clk are timed in one core cycle, so
# the earlier tree is delayed at its root until the mean arrivals at the
# registers agree at the slow corner.
set cts_balance_buffer    sg13g2_buf_8
set cts_balance_tolerance 0.08

# Hold at the SRAM inputs is repaired against 0.10 ns more than the clock's
# 0.05 ns. That covers the shift of the SRAM clock after routing and the
# -55 C fast view of the SRAM.
set sram_hold_uncertainty 0.15

# Global route
# Capacity held back on each layer for detailed routing. Metal3 and Metal5
# carry the traffic along the SRAM channels, and at 0.50 on Metal3 the south
# channel overflowed where it meets the gap between the SRAM columns, which
# every wire to the bottom pins passes.
set grt_layer_adjustments {
    Metal1 0.50
    Metal2 0.50
    Metal3 0.20
    Metal4 0.15
    Metal5 0.15
}
set antenna_diode   sg13g2_antennanp

# Setup repair at global route resizes cells of paths that met too, for
# area, after the clock tree's checkpoint has timed them. A release that
# sets grt_repair_short_only repairs here only when a path is short of the
# margin.
set grt_repair_short_only 0

# Row fill
# Release 1.0 fills the rows with spacers alone. A list here replaces the
# technology's filler list before detailed routing.
set row_fill_cells  {}

# Modes timed and repaired beside func and shift; capture joins from
# release 1.3 on, in the ECO there
set capture_sdc     ""

# Routed ECO
# A release that sets route_eco_rounds repairs the routed layout on its
# extraction, in at most that many rounds, before the final stage.
set route_eco_rounds 0
