# Repair of the routed layout on its extraction, in rounds

# Each round repairs setup to the ECO margin and hold in every mode, places
# the new and resized cells while every other cell stays locked, takes up
# the wires of the nets whose pins changed, and routes them again. Fillers
# and decaps leave for the round and come back where the new cells left
# room.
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

proc hold_scenes {} {
    lsearch -all -inline [scene_names] *fast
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

proc row_fill {} {
    expr {[llength $::row_fill_cells] ? $::row_fill_cells : $::tech(fillers)}
}

set block [ord::get_db_block]
puts [format "routed: setup %.3f ns, hold %.3f ns" [worst_slack max slow] [worst_slack min [hold_scenes]]]

set round 0
while {$round < $route_eco_rounds
        && ([worst_slack max slow] < $tech(margin,eco) || [worst_slack min [hold_scenes]] < 0)} {
    incr round
    set before [connection_table]

    # Repair with every cell of the round's start locked
    remove_fillers
    set cells [$block getInsts]
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $tech(margin,eco)
    repair_timing -hold
    detailed_placement
    foreach inst $cells {
        if {![catch {$inst getPlacementStatus} status] && $status eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    filler_placement [row_fill]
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
        [worst_slack max slow] [worst_slack min [hold_scenes]]]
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
