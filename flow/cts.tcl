# Clock trees, then repair against the propagated clocks

source flow/setup.tcl

read_db $layout_dir/3_place.odb
source flow/timing.tcl
read_constraints
source $tech_setup

# Root mux of each functional clock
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

proc root_mux {port} {
    get_full_name [get_cells -of_objects [get_pins -of_objects [root_mux_net $port] -filter "direction == output"]]
}

# Band geometry
set block [ord::get_db_block]
set south_boxes {}
set north_bottom {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    if {[string match $south_band_pattern [$inst getName]]} {
        lappend south_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    } else {
        lappend north_bottom [ord::dbu_to_microns [$box yMin]]
    }
}
set column_west [tcl::mathfunc::min {*}[lmap box $south_boxes {lindex $box 0}]]
set gap_west [tcl::mathfunc::max {*}[lmap box $south_boxes {expr {[lindex $box 0] == $column_west ? [lindex $box 2] : 0}}]]
set gap_east [tcl::mathfunc::min {*}[lmap box $south_boxes {expr {[lindex $box 0] > $column_west ? [lindex $box 0] : 1e9}}]]
set gap_x [expr {($gap_west + $gap_east) / 2}]
set outer_top [tcl::mathfunc::min {*}[lmap box $south_boxes {lindex $box 3}]]
set middle_bottom [tcl::mathfunc::max {*}[lmap box $south_boxes {lindex $box 3}]]
set middle_top [tcl::mathfunc::min {*}$north_bottom]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Root muxes at the middle of the core clock's registers
set sum_x 0.0
set sum_y 0.0
set sinks [all_registers -clock [get_clocks core_clk] -cells]
foreach cell $sinks {
    lassign [[$block findInst [get_full_name $cell]] getLocation] x y
    set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
}
set root_x [expr {$sum_x / [llength $sinks]}]
set root_y [expr {min(max($sum_y / [llength $sinks], $middle_bottom + 10 * $row_height), $middle_top - 10 * $row_height)}]
# The hand-built and inverter trees put them in the south channel at the
# mouth of the gap instead, next to the clock pins, and the first cells of
# each tree beside them drive the trunk.
set channel_y [expr {$outer_top + $sram_halo_y + $row_height}]
set offset 0
foreach clock $clock_roots {
    if {$cts_tree in {hand inverter}} {
        place_inst -name [root_mux $clock] -location [list [expr {$gap_x + $offset - 10}] $channel_y] -status PLACED
    } else {
        place_inst -name [root_mux $clock] -location [list [expr {$root_x + $offset}] $root_y] -status PLACED
    }
    set offset [expr {$offset + 6.0}]
}
puts [format "root muxes at %.1f %.1f um, clock pins under the gap at %.1f um" $root_x $root_y $gap_x]

# Trunk
# Each clock pin gets a strong buffer in the south channel at the mouth of
# the gap, the nearest rows to the pin, which drives the wire up the gap to
# the root muxes. A second buffer where the gap opens into the middle region
# only added its own delay. The inverter tree keeps the buffer on the scan
# clock alone, because sign-off wants a buffer behind every input that is
# not a clock.
set trunk_cells {}
set trunk_ports [expr {$cts_tree eq "hand" ? {} : $cts_tree eq "inverter" ? [lmap port $gap_pins {
    expr {$port in $clock_roots ? [continue] : $port}}] : $gap_pins}]
foreach port $trunk_ports {
    lappend trunk_cells [insert_buffer -net [get_nets -of_objects [get_ports $port]] \
        -buffer_cell $tech(clock_root_buffer) -location [list $gap_x $channel_y] \
        -buffer_name ${port}_port_buffer -net_name ${port}_trunk]
}

# Port buffers
buffer_ports -inputs -outputs
detailed_placement
keep_clock_cells
foreach cell $trunk_cells {
    set_dont_touch $cell
}

# Clock trees
# The trees behind the clock gates are built first. The trees from the mux
# outputs then count their delay and balance against it, which they did not
# when both were built in one call. Only these nets are given, so that the
# builder leaves the trunk alone. No distance between buffers is given: with
# 160 um the builder chained the core tree 31 levels deep.
set gate_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tech(clock_gate)} {
        lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set root_nets [lmap port $clock_roots {get_full_name [root_mux_net $port]}]
set tree_options [list -buf_list $tech(clock_buffers) -root_buf $tech(clock_root_buffer) \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -no_gate_clones]
if {$cts_tree in {hand gated}} {
    source flow/cts_hand.tcl
} elseif {$cts_tree eq "inverter"} {
    source flow/cts_inverter.tcl
}
if {$cts_tree in {builder gated}} {
    estimate_parasitics -placement
    if {$cts_tree eq "builder"} {
        clock_tree_synthesis -clk_nets $gate_nets {*}$tree_options
    }
    estimate_parasitics -placement
    clock_tree_synthesis -clk_nets $root_nets {*}$tree_options
    report_cts -out_file $report_dir/4_cts_tree.rpt
}

# Port budgets follow the mean clock arrival once the tree stands
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Register tree against the core tree
# The delay goes behind the root mux, so that scan_clk sees it in shift too.
# mean_clock_arrival comes from the helper that the constraints source.
set balance_cells {}
for {set step 0} {$step < 30} {incr step} {
    set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival reg_clk slow]}]
    puts [format "mean arrival of core_clk minus reg_clk: %.3f ns" $gap]
    if {abs($gap) < $cts_balance_tolerance} break
    set early [expr {$gap > 0 ? "reg_clk" : "core_clk"}]
    set loads [get_pins -of_objects [root_mux_net $early] -filter "direction == input"]
    lappend balance_cells [insert_buffer -load_pins $loads -buffer_cell $cts_balance_buffer \
        -buffer_name ${early}_balance -net_name ${early}_balance]
    estimate_parasitics -placement
}
if {abs($gap) >= $cts_balance_tolerance} {
    error "the core and register trees stay [format %.3f $gap] ns apart"
}

# Repair resizes and removes buffers that were placed by hand unless they
# are kept
if {$cts_tree in {hand inverter}} {
    foreach cell [concat $tree_cells $balance_cells] {
        set_dont_touch [get_cells [$cell getName]]
    }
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
