# Picture of the placed layout

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def build/layout/3_place.def

# The supply straps would hide the cells.
save_image -resolution 2.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    build/layout/3_place.png
