# Spare cells of release 2.0

# Release 1.3's groups, one beside each unit
source flow/spares.tcl

# Release 1.4's fix took 22 of the 26 cells of mac_tx_mux's group, so that
# unit gets two groups
set spare_group_scale {u_tx_mux 2}
