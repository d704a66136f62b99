# Picture of the routed block

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def build/layout/7_final.def

# Fill cells would hide the rows, and the supply straps the signal wires.
save_image -resolution 2.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    build/layout/7_final.png

# Small copy for the README
save_image -resolution 4.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    build/layout/7_final_small.png
