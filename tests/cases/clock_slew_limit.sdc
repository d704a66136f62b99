# A clock-path slew limit that no tree of this block meets
set_max_transition -clock_path 0.050 [all_clocks]
