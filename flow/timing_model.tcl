# Liberty view of the final block at one corner

source flow/setup.tcl

# Each corner is written in a session of its own, because with several
# loaded the fast view can take the slow corner's clock-to-output.
set corner $::env(CORNER)
set corner_libraries [dict create \
    slow    [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
    typical [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast    [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]

read_db $layout_dir/7_final.odb
set names {}
foreach library [dict get $corner_libraries $corner] {
    if {$corner ne "slow"} {
        read_liberty $library
    }
    lappend names [file rootname [file tail $library]]
}
define_scene $corner -liberty $names

# The view is written from the constraints without their driving cells
set handoff_dir build/handoff
set ::clock_tree_built 1
read_sdc $layout_dir/7_final_views.sdc
source $tech_setup
read_spef $handoff_dir/cheddar_mac_$corner.spef

write_timing_model -scene $corner -library_name cheddar_mac_$corner $handoff_dir/cheddar_mac_$corner.lib
