# Layout settings of release 2.0, the 125 MHz speed grade: release 1.0's
# settings with the changes below

source flow/settings.tcl

# Placement repairs setup to its margin. The planned tree clocks the clock
# gates ahead of the registers: in release 1.4's routed tree each gate's
# clock pin came 0.43 to 0.72 ns (mean 0.63) before the mean register
# arrival at the slow corner, and the registers that launch the enables
# spread 0.10 ns either side of that mean, so the gates are timed 0.80 ns
# early.
set place_repair_setup  1
set place_gate_early    0.80

# The pins are release 1.4's, so that release 2.0 drops into its place
set pin_table           flow/pins_1_4.txt

# Spare cells with the layout, their flops on the chains
set spare_plan          flow/spares_2_0.tcl

# Decaps ahead of the router, in every gap of four sites or more
set row_fill_cells      {sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Capture is timed and repaired with func and shift
set capture_sdc         constraints/cheddar_mac_capture.sdc

# The routed layout is repaired on its extraction before the final stage
set route_eco_rounds    3

# Global route leaves the clock tree's sizing alone unless a path is short
# of its margin. On run L2 its repair resized 3,177 cells of paths
# that met, 1,049 of them down, and the clock tree's checkpoint then read
# u_tx_window.head_index[0] 0.32 ns optimistic.
set grt_repair_short_only 1

# Clock tree
# Release 2.0 keeps the tree builder's trees. CTS_TREE=inverter builds the
# inverter trees of the fifth clock-tree attempt, which take 0.26 ns off the
# insertion delay but add 0.04 ns of skew, and miss both limits as well.
set cts_tree [expr {[info exists ::env(CTS_TREE)] ? $::env(CTS_TREE) : "builder"}]

# Cells by level. Each inverter is then sized to carry its load within a
# stage effort of 4.5. Balance may size an inverter or buffer down, but not
# past an effort of 8. Without that limit one branch drove 0.45 pF with an
# sg13g2_inv_4, and its edge took 0.71 ns at sign-off (run T5d).
set cts_leaf_inverter      sg13g2_inv_4
set cts_gate_inverter      sg13g2_inv_8
set cts_branch_inverter    sg13g2_inv_16
set cts_root_inverter      sg13g2_inv_4
set cts_gate_buffer        sg13g2_buf_8
set cts_inverters          {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set cts_stage_effort       4.5
set cts_stage_effort_limit 8

# Groups
# A leaf spans at most 150 um (x plus y), because a few leaves of eight
# registers spread over 500 um set the skew.
set cts_leaf_span          150
set cts_region_size        4
set cts_centre_size        4
set cts_trunk_size         3

# Balance buffers, fastest first. The hold cells give an ungated branch the
# 0.3 to 0.45 ns that a gate and its driver take, and the trim buffer behind
# fills the steps between them. A gate gets a buffer when it is early by
# more than 0.10 ns, the least buffer's delay, and loses it when the buffer
# leaves it within 0.02 ns of the latest register.
set cts_pad_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set cts_trim_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_pad_least          0.10
set cts_pad_keep           0.02
