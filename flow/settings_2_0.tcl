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
