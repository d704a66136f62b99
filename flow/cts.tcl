# Clock trees, then repair against the propagated clocks

source flow/setup.tcl

read_db $layout_dir/3_place.odb
source flow/timing.tcl
read_constraints
source $tech_setup

# Port buffers
# They go in before the root muxes are kept, or scan_clk, which drives only
# the muxes, would get none.
buffer_ports -inputs -outputs
detailed_placement
keep_clock_cells

# Clock trees
# No distance between buffers is given. With 160 um the builder chained the
# core tree 31 levels deep, to 4.8 ns of latency.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $tech(clock_buffers) \
    -root_buf $tech(clock_root_buffer) \
    -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_max_skew \
    -no_gate_clones
report_cts -out_file $report_dir/4_cts_tree.rpt

# Port budgets follow the mean clock arrival once the tree stands
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Register tree against the core tree
# The delay goes behind the root mux, so that scan_clk sees it in shift too.
# mean_clock_arrival comes from the helper that the constraints source.
proc root_mux_net {port} {
    set net [get_nets -of_objects [get_ports $port]]
    while {1} {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
            error "$port meets [llength $loads] pins before its clock mux"
        }
        set cell [get_cells -of_objects $loads]
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[string match *_clock_mux.* [get_full_name $cell]]} {
            return $net
        }
    }
}
for {set step 0} {$step < 30} {incr step} {
    set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival reg_clk slow]}]
    puts [format "mean arrival of core_clk minus reg_clk: %.3f ns" $gap]
    if {abs($gap) < $cts_balance_tolerance} break
    set early [expr {$gap > 0 ? "reg_clk" : "core_clk"}]
    set loads [get_pins -of_objects [root_mux_net $early] -filter "direction == input"]
    insert_buffer -load_pins $loads -buffer_cell $cts_balance_buffer \
        -buffer_name ${early}_balance -net_name ${early}_balance
    estimate_parasitics -placement
}
if {abs($gap) >= $cts_balance_tolerance} {
    error "the core and register trees stay [format %.3f $gap] ns apart"
}
foreach scene {slow fast} {
    puts [format "%s: mean arrival core_clk %.3f ns, reg_clk %.3f ns" $scene \
        [mean_clock_arrival core_clk $scene] [mean_clock_arrival reg_clk $scene]]
}

# Clock pins without a tree
# The builder may leave a clock of ten registers or fewer on the net of its
# gate or port.
set bare_nets [clock_nets_without_tree]
foreach net $bare_nets {
    insert_buffer -net [get_nets $net] -buffer_cell sg13g2_buf_8 -buffer_name leaf_buffer -net_name leaf_net
}
puts "[llength $bare_nets] clock nets given a leaf buffer"

# Shift joins for the repair
define_shift_scenes
source $tech_setup
read_constraints
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $tech(margin,cts)
repair_timing -hold
detailed_placement
global_connect
check_placement -verbose

# Checks
# scan_en reaches every flop, so its net must have become a buffer tree
set scan_enable_loads 0
set nets [list [get_nets -of_objects [get_ports scan_en]]]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set sinks [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $sinks] > $cts_cluster_size} {
        error "[get_full_name $net] in the scan_en tree drives [llength $sinks] pins"
    }
    foreach sink $sinks {
        set cell [get_cells -of_objects $sink]
        if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
            lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
            incr scan_enable_loads
        }
    }
}
puts "scan_en reaches $scan_enable_loads pins through a buffer tree"
check_macros
check_supplies

estimate_parasitics -placement
report_stage 4_cts
write_checkpoint_files 4_cts
