# Functional mode with the core period's worth of setup uncertainty

source constraints/cheddar_mac_func.sdc
set_clock_uncertainty -setup 8.70 [all_clocks]
