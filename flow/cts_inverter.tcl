# Inverter trees of the fifth clock-tree attempt, sourced by the clock-tree
# stage when cts_tree is inverter

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]
}

proc iterm_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Groups of at most size pins and at most span um across (x plus y), by
# halving along the longer side
proc iterm_groups {iterms size {span 1e9}} {
    set points [lmap iterm $iterms {concat [list $iterm] [iterm_location $iterm]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $size && ([llength $iterms] == 1 || $span_x + $span_y <= $span)} {
        return [list $iterms]
    }
    set points [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $points]
    set count [expr {max(2, ([llength $iterms] + $size - 1) / $size)}]
    set first [expr {int(round([llength $iterms] * double(($count + 1) / 2) / $count))}]
    set lower [lmap point [lrange $points 0 [expr {$first - 1}]] {lindex $point 0}]
    set upper [lmap point [lrange $points $first end] {lindex $point 0}]
    concat [iterm_groups $lower $size $span] [iterm_groups $upper $size $span]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc keep_tree_cell {inst} {
    lappend ::tree_cells $inst
    dict set ::tree_names [$inst getName] 1
}

proc is_tree_cell {inst} {
    dict exists $::tree_names [$inst getName]
}

proc is_clock_gate {iterm} {
    expr {[[[$iterm getInst] getMaster] getName] eq $::tech(clock_gate)}
}

proc tree_output {inst} {
    [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet
}

# One inverter ahead of the given pins of one net; returns its input
proc tree_inverter {iterms cell location name} {
    set block [ord::get_db_block]
    set index [incr ::inverter_count]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$index]
    set output [odb::dbNet_create $block ${name}_net_$index]
    $output setSigType CLOCK
    set input [[lindex $iterms 0] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lassign $location x y
    set master [$inst getMaster]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
        [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    keep_tree_cell $inst
    return [$inst findITerm A]
}

# One buffer ahead of the given pins; returns its input
proc tree_buffer {iterms cell location name} {
    set inst [insert_buffer -load_pins [lmap iterm $iterms {get_pins [$iterm getName]}] -buffer_cell $cell \
        -location $location -buffer_name $name -net_name ${name}_net]
    [[$inst findITerm X] getNet] setSigType CLOCK
    keep_tree_cell $inst
    return [$inst findITerm A]
}

# Registers are whatever the tree ends on. SRAMs are left out, since their
# clock pins are not held to the skew limit.
proc latest_register {net} {
    set latest -1
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[$inst isBlock]} {
            continue
        } elseif {[is_clock_gate $iterm]} {
            set latest [expr {max($latest, [latest_register [[$inst findITerm GCLK] getNet]])}]
        } elseif {[is_tree_cell $inst]} {
            set latest [expr {max($latest, [latest_register [tree_output $inst]])}]
        } else {
            set latest [expr {max($latest, [get_property [get_pins [$iterm getName]] arrival_max_rise])}]
        }
    }
    return $latest
}

# Inverters and buffers between a cell and the registers
proc tree_depth {inst} {
    set depth 0
    foreach iterm [net_loads [tree_output $inst]] {
        if {[is_tree_cell [$iterm getInst]]} {
            set depth [expr {max($depth, [tree_depth [$iterm getInst]] + 1)}]
        }
    }
    return $depth
}

proc leaves_below {net} {
    set leaves {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $iterm]} {
            lappend leaves {*}[leaves_below [[$inst findITerm GCLK] getNet]]
        } elseif {[is_tree_cell $inst]} {
            set below [leaves_below [tree_output $inst]]
            lappend leaves {*}[expr {[llength $below] ? $below : [list $inst]}]
        }
    }
    return $leaves
}

# Clock pins that an odd count of inverters reaches below a net
proc odd_clock_pins {net {odd 0}} {
    set pins {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $iterm] || ![is_tree_cell $inst]} {
            if {$odd} {
                lappend pins [$iterm getName]
            }
            if {[is_clock_gate $iterm]} {
                lappend pins {*}[odd_clock_pins [[$inst findITerm GCLK] getNet] $odd]
            }
        } else {
            lappend pins {*}[odd_clock_pins [tree_output $inst] [expr {$odd ^ ([$inst findITerm Y] ne "NULL")}]]
        }
    }
    return $pins
}

# Gates and the buffers ahead of branches or gates, on the region nets
proc region_sinks {{port *}} {
    set sinks {}
    foreach inst $::tree_cells {
        if {[string match ${port}_region_* [$inst getName]]} {
            lappend sinks {*}[net_loads [tree_output $inst]]
        }
    }
    return $sinks
}

proc sink_output {iterm} {
    set inst [$iterm getInst]
    expr {[is_clock_gate $iterm] ? [[$inst findITerm GCLK] getNet] : [tree_output $inst]}
}

proc sink_latest {iterm} {
    latest_register [sink_output $iterm]
}

# Sizes of an inverter or buffer that carry its load within the largest
# stage effort, so that balance never leaves a net with a slow edge. A
# buffer drives like the inverter of its own size, and a hold cell like an
# inverter of size one.
proc carrying_sizes {inst cells} {
    set load [get_property [get_nets [[tree_output $inst] getName]] capacitance]
    set unit [expr {[lindex $::inverter_sizes 0 1] / 4.0}]
    set sizes {}
    set strongest {}
    foreach cell $cells {
        set strength [expr {[regexp {_(inv|buf)_([0-9]+)$} $cell -> kind size] ? $size : 1}]
        if {$strength * $unit * $::cts_stage_effort_limit >= $load} {
            lappend sizes $cell
        }
        if {$strongest eq "" || $strength > [lindex $strongest 1]} {
            set strongest [list $cell $strength]
        }
    }
    expr {[llength $sizes] > 0 ? $sizes : [list [lindex $strongest 0]]}
}

# The driver or buffer behind a gate, with its sizes
proc gate_driver {gate} {
    set driver [[lindex [net_loads [[[$gate getInst] findITerm GCLK] getNet]] 0] getInst]
    list $driver [carrying_sizes $driver [expr {[$driver findITerm Y] ne "NULL" ? $::cts_inverters : $::cts_pad_cells}]]
}

# Cells that set a sink's delay, each with its sizes: the buffer ahead of a
# branch or gate, and the cell behind it
proc sink_cells {iterm} {
    set inst [$iterm getInst]
    if {[is_clock_gate $iterm]} {
        return [gate_driver $iterm]
    }
    set below [lindex [net_loads [tree_output $inst]] 0]
    if {[is_clock_gate $below]} {
        set second [gate_driver $below]
    } elseif {[string match *_trim_* [[$below getInst] getName]]} {
        set second [list [$below getInst] [carrying_sizes [$below getInst] $::cts_trim_cells]]
    } else {
        set second [list [$below getInst] [carrying_sizes [$below getInst] $::cts_inverters]]
    }
    concat [list $inst $::cts_pad_cells] $second
}

proc resize {inst cell} {
    replace_cell [get_cells [$inst getName]] $cell
}

# How far an arrival misses the target, late counting double
proc miss {arrival target} {
    expr {$arrival > $target ? 2 * ($arrival - $target) : $target - $arrival}
}

# The size that brings what measure returns nearest the target
proc size_nearest {inst cells target measure} {
    set best {}
    foreach cell $cells {
        resize $inst $cell
        set score [miss [{*}$measure] $target]
        if {$best eq "" || $score < [lindex $best 1]} {
            set best [list $cell $score]
        }
    }
    resize $inst [lindex $best 0]
}

# Latest register behind any sink, with its buffer and inverter at their
# fastest
proc natural_latest {{port *}} {
    tcl::mathfunc::max {*}[lmap iterm [region_sinks $port] {sink_natural $iterm}]
}

proc sink_natural {iterm} {
    lassign [sink_cells $iterm] first first_cells second second_cells
    if {$first eq ""} {
        return [sink_latest $iterm]
    }
    set kept [lmap inst [list $first $second] {expr {$inst eq "" ? "" : [[$inst getMaster] getName]}}]
    if {$second ne ""} {
        resize $first [lindex $first_cells 0]
        set tried $second
        set cells $second_cells
    } else {
        set tried $first
        set cells $first_cells
    }
    set fastest [sink_latest $iterm]
    foreach cell $cells {
        resize $tried $cell
        set fastest [expr {min($fastest, [sink_latest $iterm])}]
    }
    resize $first [lindex $kept 0]
    if {$second ne ""} {
        resize $second [lindex $kept 1]
    }
    return $fastest
}

# The pair of sizes that brings a sink nearest the target
proc match_sink {iterm target} {
    lassign [sink_cells $iterm] first first_cells second second_cells
    if {$first eq ""} return
    set best {}
    foreach cell $first_cells {
        resize $first $cell
        foreach other [expr {$second eq "" ? {{}} : $second_cells}] {
            if {$second ne ""} {
                resize $second $other
            }
            set score [miss [sink_latest $iterm] $target]
            if {$best eq "" || $score < [lindex $best 2]} {
                set best [list $cell $other $score]
            }
        }
    }
    resize $first [lindex $best 0]
    if {$second ne ""} {
        resize $second [lindex $best 1]
    }
}

# One buffer taken out again
proc remove_tree_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [net_loads $output] {
        $iterm disconnect
        $iterm connect $input
    }
    set name [$inst getName]
    set ::tree_cells [lmap cell $::tree_cells {expr {[$cell getName] eq $name ? [continue] : $cell}}]
    dict unset ::tree_names $name
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Buffers cannot go next to cells that are kept, so the gates and muxes are
# freed while the trees are built
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tech(clock_gate) || [string match *_clock_mux.* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
set tree_cells {}
set tree_names [dict create]
set inverter_count 0

# Gates at their registers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tech(clock_gate)} continue
    lassign [iterm_centre [net_loads [[$inst findITerm GCLK] getNet]]] x y
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    place_inst -name [$inst getName] -location [list [expr {$x - $width / 2}] $y] -status PLACED
}
detailed_placement

# Behind each gate, leaves of eight registers and a driver at the gate, two
# inversions in all. A gate with more than eight leaves drives a buffer,
# since the gate is weak, and the buffer a driver for each eight leaves.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tech(clock_gate)} continue
    set gate_out [$inst findITerm GCLK]
    set leaves [lmap group [iterm_groups [net_loads [$gate_out getNet]] $cts_cluster_size $cts_leaf_span] {
        tree_inverter $group $cts_leaf_inverter [iterm_centre $group] gate_leaf
    }]
    set location [iterm_location $gate_out]
    set groups [iterm_groups $leaves $cts_cluster_size]
    if {[llength $groups] == 1} {
        tree_inverter $leaves $cts_gate_inverter $location gate_drive
        continue
    }
    set drives [lmap group $groups {tree_inverter $group $cts_branch_inverter [iterm_centre $group] gate_drive}]
    tree_buffer $drives $cts_gate_buffer $location gate_split
}

# From each root mux: ungated leaves, branches of eight leaves and two
# buffers ahead of each branch, which stand in for a gate. Regions of a few gates
# or branches, centres of a few regions, trunks at the mux for a few centres
# each, and a root inverter at the mux.
foreach port $clock_roots {
    set mux [$block findInst [root_mux $port]]
    set root [$mux findITerm X]
    set location [iterm_location $root]
    set registers {}
    set sinks {}
    foreach iterm [net_loads [$root getNet]] {
        if {[is_clock_gate $iterm]} {
            lappend sinks $iterm
        } else {
            lappend registers $iterm
        }
    }
    set leaves [lmap group [iterm_groups $registers $cts_cluster_size $cts_leaf_span] {
        tree_inverter $group $cts_leaf_inverter [iterm_centre $group] ${port}_leaf
    }]
    foreach group [iterm_groups $leaves $cts_cluster_size] {
        set branch [tree_inverter $group $cts_branch_inverter [iterm_centre $group] ${port}_branch]
        set trim [tree_buffer [list $branch] [lindex $cts_trim_cells 0] [iterm_location $branch] ${port}_trim]
        lappend sinks [tree_buffer [list $trim] [lindex $cts_pad_cells 0] [iterm_location $branch] ${port}_pad]
    }
    set regions [lmap group [iterm_groups $sinks $cts_region_size] {
        tree_inverter $group $cts_branch_inverter [iterm_centre $group] ${port}_region
    }]
    set centres [lmap group [iterm_groups $regions $cts_centre_size] {
        tree_inverter $group $cts_branch_inverter [iterm_centre $group] ${port}_centre
    }]
    set trunks [lmap group [iterm_groups $centres $cts_trunk_size] {
        tree_inverter $group $cts_branch_inverter $location ${port}_trunk
    }]
    tree_inverter $trunks $cts_root_inverter $location ${port}_root
    puts [format "%s: %d ungated registers on %d leaves, %d gates and branches, %d regions, %d centres, %d trunks" \
        $port [llength $registers] [llength $leaves] [llength $sinks] [llength $regions] [llength $centres] [llength $trunks]]
    foreach name {A0 A1 X} {
        [[$mux findITerm $name] getNet] setSigType CLOCK
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tech(clock_gate)} {
        [[$inst findITerm GCLK] getNet] setSigType CLOCK
    }
}

detailed_placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Sizes
# Every inverter, from the registers up, gets the smallest size whose input
# carries its load within the stage effort. The driver behind each gate then
# takes the size that clocks its registers soonest, since the gate is weak.
set inverter_sizes [lsort -real -index 1 [lmap cell $cts_inverters {
    list $cell [get_property [lindex [get_lib_pins $cell/A] 0] capacitance]
}]]
set inverters [lmap inst $tree_cells {expr {[$inst findITerm Y] ne "NULL" ? [list $inst [tree_depth $inst]] : [continue]}}]
foreach entry [lsort -integer -index 1 $inverters] {
    set inst [lindex $entry 0]
    if {[string match gate_drive* [$inst getName]]} continue
    set load [get_property [get_nets [[tree_output $inst] getName]] capacitance]
    set chosen [lindex $inverter_sizes end 0]
    foreach size $inverter_sizes {
        lassign $size cell input
        if {$input * $cts_stage_effort >= $load} {
            set chosen $cell
            break
        }
    }
    resize $inst $chosen
}
foreach inst $tree_cells {
    if {[string match gate_drive* [$inst getName]]} {
        size_nearest $inst $cts_inverters 0 [list latest_register [[$inst findITerm A] getNet]]
    }
}

# Register tree behind the core tree
# The register tree is delayed at its root, a buffer at a time, until it is
# no longer ahead of the core tree, and the last buffer then takes the size
# that brings it nearest.
set late_port [lindex $clock_roots 0]
foreach port [lrange $clock_roots 1 end] {
    set mux [$block findInst [root_mux $port]]
    set delays {}
    while {[llength $delays] < 10 && [natural_latest $port] < [natural_latest $late_port]} {
        lappend delays [[tree_buffer [net_loads [[$mux findITerm X] getNet]] [lindex $cts_pad_cells 0] \
            [iterm_location [$mux findITerm X]] ${port}_delay] getInst]
    }
    if {[llength $delays] > 0} {
        size_nearest [lindex $delays end] $cts_pad_cells [natural_latest $late_port] [list natural_latest $port]
    }
    puts [format "%s delayed by %d buffers at its root, %.3f ns behind %s" $port [llength $delays] \
        [expr {[natural_latest $port] - [natural_latest $late_port]}] $late_port]
}

# Leaves
# The leaves behind each gate or branch come as near its latest register as
# their sizes allow. A leaf that stays early by more than the least buffer
# then gets a buffer ahead of it, sized the same way.
set leaf_pads {}
foreach iterm [region_sinks] {
    set leaves [leaves_below [sink_output $iterm]]
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {latest_register [tree_output $leaf]}]]
    foreach leaf $leaves {
        if {[latest_register [tree_output $leaf]] < 0} continue
        size_nearest $leaf $cts_inverters $latest [list latest_register [tree_output $leaf]]
        if {[latest_register [tree_output $leaf]] < $latest - $cts_pad_least} {
            set pad [[tree_buffer [list [$leaf findITerm A]] [lindex $cts_pad_cells 0] [iterm_location [$leaf findITerm A]] leaf_pad] getInst]
            lappend leaf_pads [list $pad $leaf $latest]
        }
    }
}
detailed_placement
estimate_parasitics -placement
foreach entry $leaf_pads {
    lassign $entry pad leaf latest
    size_nearest $pad $cts_pad_cells $latest [list latest_register [tree_output $leaf]]
}
puts "[llength $leaf_pads] leaves delayed by a buffer"

# Balance
# Every gate and branch is brought to the latest register of both trees by
# the sizes of the buffer ahead of it and the inverter behind it. A gate
# that is early by more than the least buffer gets such a buffer, and a gate
# whose buffer makes it the latest loses it again.
for {set round 0} {$round < 4} {incr round} {
    set target [natural_latest]
    set changed 0
    foreach iterm [region_sinks] {
        set inst [$iterm getInst]
        if {[string match gate_pad* [$inst getName]] && [sink_natural $iterm] > $target - $cts_pad_keep} {
            remove_tree_buffer $inst
            incr changed
        } elseif {[is_clock_gate $iterm] && [sink_latest $iterm] < $target - $cts_pad_least} {
            tree_buffer [list $iterm] [lindex $cts_pad_cells 0] [iterm_location $iterm] gate_pad
            incr changed
        }
    }
    if {$changed > 0} {
        detailed_placement
        estimate_parasitics -placement
        set target [natural_latest]
    }
    foreach iterm [region_sinks] {
        match_sink $iterm $target
    }
    set arrivals [lmap iterm [region_sinks] {sink_latest $iterm}]
    puts [format "balance round %d: %d gate buffers added or taken out, gates and branches reach their latest register %.3f to %.3f ns, target %.3f ns" \
        $round $changed [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}

# Every register and gate must see the clock's own edge
foreach port $clock_roots {
    set odd [odd_clock_pins [[[$block findInst [root_mux $port]] findITerm X] getNet]]
    if {[llength $odd] > 0} {
        error "$port reaches [llength $odd] clock pins through an odd count of inverters, first [lindex $odd 0]"
    }
}

keep_clock_cells
detailed_placement
estimate_parasitics -placement
set arrivals [lmap iterm [region_sinks] {sink_latest $iterm}]
puts [format "placed: gates and branches reach their latest register %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts "[llength $tree_cells] clock tree cells"
