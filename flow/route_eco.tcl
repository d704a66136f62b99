# Repair of the routed layout on its extraction, in rounds

# Each round repairs setup to the ECO margin and hold in every mode at both
# corners, places the new and resized cells while every other cell stays
# locked, takes up the wires of the nets whose pins changed, and routes them
# again. Fillers and decaps leave for the round. Those that the new cells
# leave room for go back to their places, and only spacers fill the rest,
# since a decap placed after routing can break the Metal1 spacing rule.
source flow/setup.tcl

read_db $layout_dir/6_drt.odb
source flow/timing.tcl
define_shift_scenes
set ::clock_tree_built 1
read_constraints
source $tech_setup
keep_clock_cells
foreach corner {slow fast} {
    foreach scene [scene_names] {
        if {[string match *$corner $scene]} {
            read_spef -corner $scene $layout_dir/6_drt_$corner.spef
        }
    }
}

proc worst_slack {delay scenes} {
    get_property [lindex [find_timing_paths -path_delay $delay -scenes $scenes -sort_by_slack] 0] slack
}


proc connection_table {} {
    set table [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        dict set table [$net getName] [lsort $terms]
    }
    return $table
}

proc filler_table {} {
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    return $fillers
}

proc restore_fillers {fillers} {
    set block [ord::get_db_block]
    set taken {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set kept 0
    foreach filler $fillers {
        lassign $filler name master_name location orient
        set master [[ord::get_db] findMaster $master_name]
        lassign $location x y
        set x2 [expr {$x + [$master getWidth]}]
        set y2 [expr {$y + [$master getHeight]}]
        set clear 1
        foreach box $taken {
            lassign $box bx1 by1 bx2 by2
            if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr kept
    }
    filler_placement -prefix ROUTED_FILLER_ $::tech(fillers)
    puts "fillers and decaps: $kept of [llength $fillers] back in place, the rest spacers"
}

set block [ord::get_db_block]
puts [format "routed: setup %.3f ns, hold %.3f ns" [worst_slack max slow] [worst_slack min [scene_names]]]

set round 0
while {$round < $route_eco_rounds
        && ([worst_slack max slow] < $tech(margin,eco) || [worst_slack min [scene_names]] < 0)} {
    incr round
    set before [connection_table]

    # Repair with every placed cell of the round's start locked. A resized
    # cell is freed again, so that legalisation can find it room.
    set fillers [filler_table]
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [list [$inst getName] [[$inst getMaster] getName]]
        }
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $tech(margin,eco)
    repair_timing -hold
    foreach entry $locked {
        lassign $entry name master_name
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master_name} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach entry $locked {
        set inst [$block findInst [lindex $entry 0]]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    restore_fillers $fillers
    global_connect
    check_placement -verbose

    # New routes for the nets whose pins changed
    set changed 0
    dict for {name terms} [connection_table] {
        if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
        incr changed
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt
    detailed_route \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers end] \
        -output_drc $report_dir/6_eco_drc.rpt
    global_connect
    check_placement -verbose
    read_extracted_parasitics $layout_dir/6_eco
    puts [format "round %d: %d nets with changed pins, setup %.3f ns, hold %.3f ns" $round $changed \
        [worst_slack max slow] [worst_slack min [scene_names]]]
}

# Checks
set router_violations 0
if {$round > 0} {
    set drc_file [open $report_dir/6_eco_drc.rpt]
    set router_violations [regexp -all -line {^violation type} [read $drc_file]]
    close $drc_file
}
set antenna_violations [check_antennas -report_file $report_dir/6_eco_antennas.rpt]
puts "router violations: $router_violations, antenna violations: $antenna_violations"

write_checkpoint_files 6_eco
if {$round == 0} {
    read_extracted_parasitics $layout_dir/6_eco
}
report_stage 6_eco

if {$router_violations > 0 || $antenna_violations > 0} {
    error "$router_violations router violations and $antenna_violations antenna violations remain"
}
