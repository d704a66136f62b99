# Layout settings with faults that the floorplan check must catch: signals
# allowed onto TopMetal1, the PHY transmit pins expected on the east edge
# and six scan chains.
source flow/settings.tcl
set signal_layers {Metal1 TopMetal1}
dict set pin_sides phy_tx_* {right lower}
set scan_chain_count 6
