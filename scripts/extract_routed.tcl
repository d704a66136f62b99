# Nominal OpenRCX extraction of the routed block with the PDK's rules

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $def_file

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $spef_file
