# Scenes of the stages after placement, and their timing reports

# Func at the slow and fast corners. Shift joins once the clock trees
# stand, so that the tree builder sees the functional clocks alone, since
# scan_clk reaches every sink through the root muxes.
set shift_sdc constraints/cheddar_mac_shift.sdc
set slow_libraries [lmap library [get_libs *] {get_name $library}]
read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib
set fast_libraries [lmap library [get_libs *fast*] {get_name $library}]
set_mode func
define_scene slow -mode func -liberty $slow_libraries
define_scene fast -mode func -liberty $fast_libraries

proc define_shift_scenes {} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::slow_libraries
    define_scene shift_fast -mode shift -liberty $::fast_libraries
    if {$::capture_sdc ne ""} {
        set_mode capture
        define_scene capture_slow -mode capture -liberty $::slow_libraries
        define_scene capture_fast -mode capture -liberty $::fast_libraries
    }
    set_mode func
}

proc scene_names {} {
    lmap scene [get_scenes] {get_name $scene}
}

# The root muxes and clock gates are instantiated in the RTL and stay as
# they are. The tree builder copied the register mux and repair sized the
# core mux down until they were kept.
proc keep_clock_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::tech(clock_gate) || [string match *_clock_mux.* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# Every register and SRAM clock pin must hang on a buffer of the tree
proc clock_nets_without_tree {} {
    set tree_cells [concat $::tech(clock_buffers) $::tech(clock_inverters)]
    set nets {}
    foreach pin [all_registers -clock_pins] {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output" -quiet]
        if {$driver ne "" && [get_property [get_cells -of_objects $driver] ref_name] in $tree_cells} continue
        if {[get_full_name $net] ni $nets} {
            lappend nets [get_full_name $net]
        }
    }
    return $nets
}

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"]
        }
    }
    return $pins
}

# A pin's uncertainty replaces the clock's, so the SRAM clock pins restate
# the setup value of the constraints.
proc read_constraints {} {
    set ::scan_enable_free 1
    set modes [lmap mode [get_modes] {get_name $mode}]
    foreach {mode sdc} [list func $::func_sdc shift $::shift_sdc capture $::capture_sdc] {
        if {$mode ni $modes || $sdc eq ""} continue
        read_sdc -mode $mode $sdc
        set_mode $mode
        set_clock_uncertainty -setup 0.26 [sram_clock_pins]
        set_clock_uncertainty -hold $::sram_hold_uncertainty [sram_clock_pins]
    }
    set_mode func
}

# Sign-off holds scan_en at 0 in func mode, so the endpoints are listed with
# it held too and the scan paths drop out of the list. Every timed endpoint
# is listed, because the worst ones at sign-off need not be the worst here.
proc write_endpoints {name} {
    set_case_analysis 0 [get_ports scan_en]
    set slacks {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack] {
        lappend slacks [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set file [open $::report_dir/$name.endpoints.txt w]
    foreach entry [lsort -real -index 1 $slacks] {
        puts $file [format "%s %.4f" {*}$entry]
    }
    close $file
    unset_case_analysis [get_ports scan_en]
}

proc report_stage {name} {
    foreach scene [scene_names] {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
            puts [format "%s %s worst slack %.3f" $scene $delay [get_property $path slack]]
        }
    }
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_clock_latency -digits 3
    report_design_area
    report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 3 > $::report_dir/${name}_paths.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 3 > $::report_dir/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::report_dir/${name}_limits.rpt
    write_endpoints $name
}

# The kit's rules give the nominal wire. A corner takes its capacitance
# scaled by the factor of the set-up, through the unit line of a copy of the
# SPEF.
proc write_scaled_spef {source_name target_name factor} {
    set source [open $source_name]
    set target [open $target_name w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $factor}] $unit"
            set scaled 1
        }
        puts $target $line
    }
    close $source
    close $target
    if {!$scaled} {
        error "$source_name has no C_UNIT line"
    }
}

proc read_extracted_parasitics {spef_base} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $spef_base.spef
    foreach corner {slow fast} {
        write_scaled_spef $spef_base.spef ${spef_base}_$corner.spef $::tech(rc_scale,$corner)
        foreach scene [scene_names] {
            if {[string match *$corner $scene]} {
                read_spef -corner $scene ${spef_base}_$corner.spef
            }
        }
    }
}
