# Hand-built clock trees of the fourth clock-tree attempt, sourced by the
# clock-tree stage in place of the tree builder when cts_tree is hand or gated

proc pin_location {pin} {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]
}

# Groups of at most size pins, by halving along the longer side
proc pin_groups {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set points [lmap pin $pins {concat [list $pin] [pin_location $pin]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $points]
    set count [expr {([llength $pins] + $size - 1) / $size}]
    set first [expr {int(round([llength $pins] * double(($count + 1) / 2) / $count))}]
    set lower [lmap point [lrange $points 0 [expr {$first - 1}]] {lindex $point 0}]
    set upper [lmap point [lrange $points $first end] {lindex $point 0}]
    concat [pin_groups $lower $size] [pin_groups $upper $size]
}

proc centre {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

proc input_pin {buffer} {
    get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"
}

# One buffer ahead of the given pins, kept in the list of tree cells
proc tree_buffer {pins cell location name} {
    set buffer [insert_buffer -load_pins $pins -buffer_cell $cell -location $location \
        -buffer_name $name -net_name ${name}_net]
    lappend ::tree_cells $buffer
    return $buffer
}

# One level of buffers, each at the centre of the pins it drives
proc tree_level {pins cell name} {
    set inputs {}
    foreach group [pin_groups $pins $::cts_cluster_size] {
        lappend inputs [input_pin [tree_buffer $group $cell [centre $group] $name]]
    }
    return $inputs
}

proc clock_pins {net} {
    get_pins -of_objects $net -filter "direction == input"
}

proc is_clock_gate {pin} {
    expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::tech(clock_gate)}
}

# Latest register clock pin behind a pin of the tree
proc latest_below {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ne $::tech(clock_gate) && $master ni [concat $::tech(clock_buffers) $::tech(clock_inverters)]} {
        return [get_property $pin arrival_max_rise]
    }
    set latest -1
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        foreach load [clock_pins [get_nets -of_objects $output]] {
            set latest [expr {max($latest, [latest_below $load])}]
        }
    }
    return $latest
}

# Delay each point that ends earlier than the latest of its clock by more
# than step by one more buffer; returns the new points
proc delay_early_points {points ungated step cell name} {
    set arrivals [dict create]
    set latest [dict create]
    foreach point $points {
        set arrival [latest_below $point]
        if {[dict exists $ungated [get_full_name $point]]} {
            set arrival [expr {$arrival - $::cts_hand_ungated_bias}]
        }
        set clock [get_name [lindex [get_property $point clocks] 0]]
        dict set arrivals $point $arrival
        if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
            dict set latest $clock $arrival
        }
    }
    set next {}
    foreach point $points {
        set clock [get_name [lindex [get_property $point clocks] 0]]
        if {[dict get $arrivals $point] < [dict get $latest $clock] - $step} {
            set early [get_full_name $point]
            set point [input_pin [tree_buffer [list $point] $cell [pin_location $point] $name]]
            if {[dict exists $ungated $early]} {
                dict set ungated [get_full_name $point] 1
            }
            incr ::delayed_points
        }
        lappend next $point
    }
    return $next
}

# Buffers cannot go next to cells that are kept, so the gates and muxes are
# freed while the trees are built
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tech(clock_gate) || [string match *_clock_mux.* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
set tree_cells {}
set leaf_buffer sg13g2_buf_8
set branch_buffer $tech(clock_root_buffer)

# Gates at their registers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tech(clock_gate)} continue
    set gate_out [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    lassign [centre [clock_pins [get_nets -of_objects $gate_out]]] x y
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    place_inst -name [$inst getName] -location [list [expr {$x - $width / 2}] $y] -status PLACED
}
detailed_placement

# Behind each gate, leaves of eight registers and a buffer at the gate for
# each eight leaves. Where a gate has more than one, a further buffer at the
# gate drives them, because the gate itself is slow with three loads.
set gated_leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tech(clock_gate)} continue
    set gate_out [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set leaves [tree_level [clock_pins [get_nets -of_objects $gate_out]] $leaf_buffer gate_leaf]
    set gated_leaves [concat $gated_leaves $leaves]
    set location [pin_location $gate_out]
    set drives [lmap group [pin_groups $leaves $cts_cluster_size] {input_pin [tree_buffer $group $branch_buffer $location gate_drive]}]
    if {[llength $drives] > 1} {
        tree_buffer $drives $branch_buffer $location gate_drive
    }
}

if {$cts_tree eq "gated"} {
    keep_clock_cells
    foreach cell $tree_cells {
        set_dont_touch [get_cells [$cell getName]]
    }
    detailed_placement
    return
}

# From each root mux: ungated leaves, a level of branches and a buffer ahead
# of each branch, then the gates join them in a level of gate branches, and
# one buffer at the mux drives these
set branch_points [dict create]
set ungated_leaves {}
foreach port $clock_roots {
    set net [root_mux_net $port]
    set gates {}
    set registers {}
    foreach pin [clock_pins $net] {
        if {[is_clock_gate $pin]} {
            lappend gates $pin
        } else {
            lappend registers $pin
        }
    }
    set leaves [tree_level $registers $branch_buffer ${port}_leaf]
    set ungated_leaves [concat $ungated_leaves $leaves]
    set branches [lmap pin [tree_level $leaves $branch_buffer ${port}_branch] {
        input_pin [tree_buffer [list $pin] $branch_buffer [pin_location $pin] ${port}_branch_delay]
    }]
    dict set branch_points $port [concat $branches $gates]
    set inputs [tree_level [concat $branches $gates] $branch_buffer ${port}_gate_branch]
    set location [pin_location [get_pins -of_objects [get_cells [root_mux $port]] -filter "direction == output"]]
    if {[llength $inputs] > $cts_cluster_size} {
        set inputs [lmap group [pin_groups $inputs $cts_cluster_size] {input_pin [tree_buffer $group $branch_buffer $location ${port}_root_split]}]
    }
    tree_buffer $inputs $branch_buffer $location ${port}_root
    puts "$port: [llength $registers] registers and [llength $gates] gates on the hand-built tree"
}

# Every net of the trees is a clock net for the estimates and the router
foreach cell $tree_cells {
    [[$cell findITerm X] getNet] setSigType CLOCK
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tech(clock_gate)} {
        [[$inst findITerm GCLK] getNet] setSigType CLOCK
    } elseif {[string match *_clock_mux.* [$inst getName]]} {
        foreach name {A0 A1 X} {
            [[$inst findITerm $name] getNet] setSigType CLOCK
        }
    }
}

# Balance
# The branches that meet the gate level are delayed a buffer at a time, and
# then each leaf once, in a finer step. Ungated registers count as earlier
# than the estimate says, by what sign-off showed on the first hand-built run.
set ::clock_tree_built 1
read_constraints
foreach port $clock_roots {
    set ungated [dict create]
    foreach pin [dict get $branch_points $port] {
        if {![is_clock_gate $pin]} {
            dict set ungated [get_full_name $pin] 1
        }
    }
    set points [dict get $branch_points $port]
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set delayed_points 0
        set points [delay_early_points $points $ungated $cts_hand_step $leaf_buffer ${port}_skew]
        puts "$port balance round $round: $delayed_points branches delayed"
        if {$delayed_points == 0} break
    }
}
set ungated [dict create]
foreach pin $ungated_leaves {
    dict set ungated [get_full_name $pin] 1
}
estimate_parasitics -placement
set delayed_points 0
delay_early_points [concat $gated_leaves $ungated_leaves] $ungated $cts_hand_leaf_step $leaf_buffer leaf_skew
puts "$delayed_points leaves delayed"

keep_clock_cells
detailed_placement
puts "[llength $tree_cells] clock tree buffers"
