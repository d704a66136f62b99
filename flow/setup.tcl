# Libraries, settings and checks shared by the layout stages

if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layout_dir   build/layout
set report_dir   build/layout/reports
set func_sdc     constraints/cheddar_mac_func.sdc
set tech_setup   build/tech/tech.tcl
file mkdir $layout_dir $report_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# The SRAM view comes from the PDK, because the platform's copy gives A_DOUT
# a max_capacitance of "6.4e-14" in pF, which no net can meet.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib

# An object query in the SDC that finds nothing for one of its names stops
# the stage, so that a constraint never silently drops out after a rename in
# the RTL.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options} {
            foreach pattern $patterns {
                if {[llength [unchecked_QUERY {*}$options -quiet $pattern]] == 0} {
                    error "constraint matches nothing: QUERY $pattern"
                }
            }
        }
        unchecked_QUERY {*}$args
    }]
}

proc write_checkpoint_files {name} {
    write_db $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
    write_verilog $::layout_dir/$name.v
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are unconnected"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    puts "[llength $macros] macros are fixed, inside the core and apart"
}

# Before the tree, each clock gate's clock pin takes the planned tree's lead
# over the registers, early ns, and its gated clock returns to the
# registers' ideal clock, so that enable paths are timed against the gate's
# early edge and the gated registers are not.
proc set_gate_early_clock {early} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::tech(clock_gate)} continue
        set name [string map {[ \\[ ] \\]} [$inst getName]]
        set_clock_latency [expr {-$early}] [get_pins $name/CLK]
        set_clock_latency 0 [get_pins $name/GCLK]
        incr count
    }
    puts [format "%d clock gates clocked %.2f ns early" $count $early]
}
