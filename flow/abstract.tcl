# Abstract and parasitics of the final block for the chip

source flow/setup.tcl

read_db $layout_dir/7_final.odb
source flow/timing.tcl
source $tech_setup

set handoff_dir build/handoff
file mkdir $handoff_dir

write_abstract_lef $handoff_dir/cheddar_mac.lef

extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $handoff_dir/cheddar_mac_nominal.spef
foreach corner {slow typical fast} {
    write_scaled_spef $handoff_dir/cheddar_mac_nominal.spef $handoff_dir/cheddar_mac_$corner.spef \
        $tech(rc_scale,$corner)
}
file delete $handoff_dir/cheddar_mac_nominal.spef
