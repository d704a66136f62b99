# ECO stage: a patch on a routed and filled database

source flow/setup.tcl

set eco_dir     $::env(ECO_DIR)
set eco_report  $eco_dir/reports
set cones_file  $::env(ECO_CONES)
set name_prefix $::env(ECO_PREFIX)
file mkdir $eco_dir $eco_report

read_db $::env(ECO_START)
source flow/timing.tcl
define_shift_scenes
set ::clock_tree_built 1
read_constraints

# Scan capture
# With ECO_CAPTURE set to its constraints, capture is timed at both corners
# beside func and shift, so that hold repair sees it too.
proc read_capture_constraints {} {
    if {![info exists ::env(ECO_CAPTURE)] || $::env(ECO_CAPTURE) eq ""} {
        return
    }
    if {"capture" ni [lmap mode [get_modes] {get_name $mode}]} {
        set_mode capture
        define_scene capture_slow -mode capture -liberty $::slow_libraries
        define_scene capture_fast -mode capture -liberty $::fast_libraries
    }
    read_sdc -mode capture $::env(ECO_CAPTURE)
    set_mode capture
    set_clock_uncertainty -setup 0.26 [sram_clock_pins]
    set_clock_uncertainty -hold $::sram_hold_uncertainty [sram_clock_pins]
    set_mode func
}
read_capture_constraints
source $tech_setup
keep_clock_cells

# With ECO_METAL set to a spare plan (flow/spare_select.py), the stage
# changes wires alone
set metal_only [expr {[info exists ::env(ECO_METAL)] && $::env(ECO_METAL) ne ""}]
if {$metal_only} {
    source $::env(ECO_METAL)
} else {
    source $cones_file
}

set db [ord::get_db]
set block [ord::get_db_block]
set tree_cells [concat $tech(clock_buffers) $tech(clock_inverters)]
set fanout_limit 8

# Clock tree cells: the tree builder's, named clk*, and those of earlier ECOs
proc tree_cell {inst} {
    set name [$inst getName]
    expr {[[$inst getMaster] getName] in $::tree_cells && ([string match clk* $name] || [string match *_clkbuf_* $name])}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Names as the database keeps them, with brackets escaped
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Connections as the start database has them, to find the nets the ECO touches
proc connection_table {} {
    set table [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        foreach bterm [$net getBTerms] {
            lappend terms [$bterm getName]
        }
        dict set table [$net getName] [lsort $terms]
    }
    return $table
}
set connections_before [connection_table]
set original_cells [dict create]
foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

if {!$metal_only} {
    # Fillers are taken out, and those that no new cell needs come back as they
    # were. Decaps of an earlier ECO count as fillers, so that a later release
    # keeps them without a setting of its own.
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $tech(fillers) || [string match *DECAP_* [$inst getName]]} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers

    # The start database's cells stay where they are
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }

    set_routing_layers -signal [join $signal_layers -]
    foreach {layer adjustment} $grt_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental

    # Patch
    # New nets and cells as the changed RTL's netlist has them. Registers
    # become scan flops and keep their names. Their clock, scan enable and scan
    # data come below.
    foreach net_name [dict get $patch nets] {
        odb::dbNet_create $block [db_name $net_name]
    }
    set new_cells {}
    set new_registers {}
    dict for {name cell} [dict get $patch cells] {
        set master_name [dict get $cell master]
        if {[dict exists $cell register] && [dict exists $scan_twins $master_name]} {
            set master_name [dict get $scan_twins $master_name]
        }
        set inst [odb::dbInst_create $block [$db findMaster $master_name] [db_name $name]]
        dict for {pin net_name} [dict get $cell pins] {
            set net [$block findNet [db_name $net_name]]
            if {$net eq "NULL"} {
                error "net $net_name of $name is not in the design"
            }
            [$inst findITerm $pin] connect $net
        }
        lappend new_cells $inst
        if {[dict exists $cell register]} {
            lappend new_registers $inst
        }
    }

    # Changed registers take their new inputs
    set old_nets {}
    foreach change [dict get $patch reconnect] {
        set iterm [[$block findInst [db_name [dict get $change inst]]] findITerm [dict get $change pin]]
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect [$block findNet [db_name [dict get $change net]]]
    }

    # Dead logic
    # Only the cones that fed the changed pins are swept, from those pins back.
    set removed {}
    while {[llength $old_nets] > 0} {
        set net [$block findNet [lindex $old_nets 0]]
        set old_nets [lrange $old_nets 1 end]
        if {$net eq "NULL" || [load_count $net] > 0} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [regexp {dfrbp|sdf|slgcp|dll} $master_name]} continue
        if {[tree_cell $inst]} continue
        foreach iterm [signal_iterms $inst] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend old_nets [[$iterm getNet] getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "ECO removed [llength $removed] cells of the old cones"
    set file [open $eco_report/removed_cells.txt w]
    puts $file [join [lsort $removed] \n]
    close $file

    # Placement
    # Each new cell starts at the centre of what it connects to, counting the
    # new cells as they settle, and is then legalised with the old ones locked.
    # Nets of more than 24 pins are left out at first.
    proc settle {cells fanout_limit} {
        global position
        foreach inst $cells {
            set xs 0
            set ys 0
            set count 0
            foreach iterm [signal_iterms $inst] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getITerms]] > $fanout_limit} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    set other_name [$other_inst getName]
                    if {[dict exists $position $other_name]} {
                        set point [dict get $position $other_name]
                        if {$point eq ""} continue
                    } else {
                        set point [center $other_inst]
                    }
                    incr xs [lindex $point 0]
                    incr ys [lindex $point 1]
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    incr xs [$box xMin]
                    incr ys [$box yMin]
                    incr count
                }
            }
            if {$count > 0} {
                dict set position [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
            }
        }
    }

    set position [dict create]
    foreach inst $new_cells {
        dict set position [$inst getName] {}
    }
    for {set round 0} {$round < 12} {incr round} {
        settle $new_cells 24
    }

    # A cell whose nets are all large, such as an inverter between two nets of a
    # decoder, and the cells behind it get their place from the large nets too.
    for {set round 0} {$round < 100 && {} in [dict values $position]} {incr round} {
        settle [lmap inst $new_cells {expr {[dict get $position [$inst getName]] eq "" ? $inst : [continue]}}] 100000
    }
    foreach inst $new_cells {
        set point [dict get $position [$inst getName]]
        if {$point eq ""} {
            error "new cell [$inst getName] connects to nothing placed"
        }
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
    }

    # Clock
    # A new register goes on the nearest leaf of its clock that has room under
    # the fanout limit of 8, and the new clock gate gets a tree as deep as that
    # of the nearest gate.
    proc tree_leaves {net} {
        set leaves {}
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[tree_cell $inst]} {
                lappend leaves {*}[tree_leaves [[$inst findITerm X] getNet]]
            } else {
                set sinks 1
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
        return $leaves
    }

    proc nearest_leaf {leaves point} {
        set best ""
        set best_distance 0
        foreach net $leaves {
            if {[load_count $net] >= $::fanout_limit} continue
            set driver [driver_of $net]
            set here [center [$driver getInst]]
            set gap [distance $here $point]
            if {$best eq "" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
        return $best
    }

    # Where every leaf is full, a copy of the nearest leaf's buffer joins that
    # leaf's parent, if the parent has room, and becomes a new leaf.
    proc new_leaf {leaves inst} {
        set block [ord::get_db_block]
        set point [center $inst]
        set nearest ""
        set nearest_distance 0
        foreach net $leaves {
            set driver [driver_of $net]
            set parent [[[$driver getInst] findITerm A] getNet]
            if {[load_count $parent] >= $::fanout_limit} continue
            set gap [distance [center [$driver getInst]] $point]
            if {$nearest eq "" || $gap < $nearest_distance} {
                set nearest $driver
                set nearest_distance $gap
            }
        }
        if {$nearest eq ""} {
            error "no leaf or parent of a leaf has room for [$inst getName]"
        }
        set model [$nearest getInst]
        set name "${::name_prefix}clkbuf_leaf_[llength $::new_leaves]"
        set buffer [odb::dbInst_create $block [$model getMaster] $name]
        [$buffer findITerm A] connect [[$model findITerm A] getNet]
        set net [odb::dbNet_create $block "${::name_prefix}clknet_leaf_[llength $::new_leaves]"]
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        lappend ::new_cells $buffer
        lappend ::new_leaves $buffer
        return $net
    }
    set new_leaves {}

    # The nets of a tree as many buffers below its root as a given net
    proc tree_level {root net} {
        set level [list $root]
        while {[llength $level] > 0} {
            if {[lsearch -exact [lmap item $level {$item getName}] [$net getName]] >= 0} {
                return $level
            }
            set next {}
            foreach item $level {
                foreach iterm [$item getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[tree_cell $inst]} {
                        lappend next [[$inst findITerm X] getNet]
                    }
                }
            }
            set level $next
        }
        error "[$net getName] is not in the tree of [$root getName]"
    }

    # The cell that a clock pin's tree starts from
    proc clock_source {iterm} {
        set net [$iterm getNet]
        while {1} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                return [$net getName]
            }
            set inst [$driver getInst]
            if {![tree_cell $inst]} {
                return [$inst getName]
            }
            set net [[$inst findITerm A] getNet]
        }
    }

    proc tree_depth {net} {
        set depth 0
        while {1} {
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[tree_cell $inst]} {
                    set next [[$inst findITerm X] getNet]
                    lappend ::tree_masters [[$inst getMaster] getName]
                    break
                }
            }
            if {$next eq ""} {
                return $depth
            }
            set net $next
            incr depth
        }
    }

    # Gated registers first, since each new gate goes to the middle of its registers
    set gated {}
    dict for {name clock} [dict get $patch clocks] {
        if {[dict exists [dict get $patch cells] [dict get $clock source]]} {
            dict lappend gated [dict get $clock source] [$block findInst [db_name $name]]
        }
    }
    proc middle {insts} {
        set xs 0
        set ys 0
        foreach inst $insts {
            lassign [center $inst] x y
            incr xs $x
            incr ys $y
        }
        list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
    }
    dict for {gate_name sinks} $gated {
        [$block findInst [db_name $gate_name]] setLocation {*}[middle $sinks]
    }

    dict for {name clock} [dict get $patch clocks] {
        if {[dict exists $gated [dict get $clock source]] || [dict exists $gated $name]} continue
        set inst [$block findInst [db_name $name]]
        set source [$block findInst [db_name [dict get $clock source]]]
        if {$source eq "NULL"} {
            error "clock source [dict get $clock source] of $name is not in the design"
        }
        set root [[$source findITerm [dict get $clock source_pin]] getNet]
        set leaves [tree_leaves $root]
        set leaf [nearest_leaf $leaves [center $inst]]
        if {$leaf eq ""} {
            set leaf [new_leaf $leaves $inst]
        }
        [$inst findITerm [dict get $clock pin]] connect $leaf
        puts "ECO clock: $name on [$leaf getName]"
    }

    # The model is the nearest gate on the same clock, in the same unit where
    # there is one, with at least two buffers below it.
    proc model_gate {gate source prefix} {
        set model ""
        set model_distance 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match $prefix* [$inst getName]]} continue
            if {[[$inst getMaster] getName] ne $::tech(clock_gate) || [dict exists [dict get $::patch cells] [string map {\\ {}} [$inst getName]]]} continue
            if {[clock_source [$inst findITerm CLK]] ne $source} continue
            set ::tree_masters {}
            if {[tree_depth [[$inst findITerm GCLK] getNet]] < 2} continue
            set gap [distance [center $inst] [center $gate]]
            if {$model eq "" || $gap < $model_distance} {
                set model $inst
                set model_distance $gap
            }
        }
        return $model
    }

    dict for {gate_name sinks} $gated {
        set gate [$block findInst [db_name $gate_name]]
        set source [dict get $patch clocks $gate_name source]
        set model [model_gate $gate $source [string range $gate_name 0 [string first . $gate_name]]]
        if {$model eq ""} {
            set model [model_gate $gate $source ""]
        }
        set tree_masters {}
        set depth [tree_depth [[$model findITerm GCLK] getNet]]

        # The gate takes its clock at the model's level of the tree, from the
        # nearest net there with room.
        set clock [dict get $patch clocks $gate_name]
        set root [[[$block findInst [db_name [dict get $clock source]]] findITerm [dict get $clock source_pin]] getNet]
        set level_nets [tree_level $root [[$model findITerm CLK] getNet]]
        set leaf [nearest_leaf $level_nets [center $gate]]
        if {$leaf eq ""} {
            error "no net at the level of [$model getName] has room for $gate_name"
        }
        [$gate findITerm [dict get $clock pin]] connect $leaf
        puts "ECO clock: $gate_name on [$leaf getName], the level of [[[$model findITerm CLK] getNet] getName]"
        puts "ECO clock: $gate_name takes the tree of [$model getName], $depth buffers deep, $tree_masters"

        set middle [middle $sinks]
        set net [odb::dbNet_create $block [db_name "${name_prefix}clknet_0_$gate_name"]]
        [$gate findITerm GCLK] connect $net
        for {set level 0} {$level < $depth - 1} {incr level} {
            set buffer [odb::dbInst_create $block [$db findMaster [lindex $tree_masters $level]] [db_name "${name_prefix}clkbuf_${level}_$gate_name"]]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block [db_name "${name_prefix}clknet_[expr {$level + 1}]_$gate_name"]]
            [$buffer findITerm X] connect $net
            $buffer setLocation {*}$middle
            $buffer setPlacementStatus PLACED
            lappend new_cells $buffer
        }

        # Leaves of 8 sinks, in columns from west to east
        set keyed [lmap sink $sinks {list {*}[center $sink] $sink}]
        set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
        set leaf_master [lindex $tree_masters end]
        for {set start 0} {$start < [llength $ordered]} {incr start $fanout_limit} {
            set group [lrange $ordered $start [expr {$start + $fanout_limit - 1}]]
            set index [expr {$start / $fanout_limit}]
            set leaf [odb::dbInst_create $block [$db findMaster $leaf_master] [db_name "${name_prefix}clkbuf_leaf_${index}_$gate_name"]]
            [$leaf findITerm A] connect $net
            set leaf_net [odb::dbNet_create $block [db_name "${name_prefix}clknet_leaf_${index}_$gate_name"]]
            [$leaf findITerm X] connect $leaf_net
            set xs 0
            set ys 0
            foreach sink $group {
                [$sink findITerm CLK] connect $leaf_net
                lassign [center $sink] x y
                incr xs $x
                incr ys $y
            }
            $leaf setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
            $leaf setPlacementStatus PLACED
            lappend new_cells $leaf
        }
    }

    # Scan
    # New flops take the scan enable from the nearest net of its tree, and join
    # the shortest chain at its head, nearest first from the scan input.
    set scan_enable_nets {}
    set pending [list [[$block findBTerm scan_en] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend scan_enable_nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    set scan_enable_nets [lrange $scan_enable_nets 1 end]
    foreach inst $new_registers {
        set iterm [$inst findITerm SCE]
        if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
        set best ""
        set best_distance 0
        foreach net $scan_enable_nets {
            set gap [distance [center [[driver_of $net] getInst]] [center $inst]]
            if {$best eq "" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
        $iterm connect $best
    }

    # The next flop of a chain behind a net, through buffers and delay cells
    proc next_scan_flop {net} {
        set queue [list $net]
        set visited {}
        while {[llength $queue] > 0} {
            set queue [lassign $queue net]
            if {[$net getName] in $visited} continue
            lappend visited [$net getName]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $inst
                }
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                    set next [[$inst findITerm X] getNet]
                    if {$next ne "NULL"} {
                        lappend queue $next
                    }
                }
            }
        }
        return ""
    }

    set chains {}
    for {set index 0} {$index < $scan_chain_count} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set first ""
        while {1} {
            set next [next_scan_flop $net]
            if {$next eq "" || $length > 100000} break
            if {$first eq ""} {
                set first $next
            }
            incr length
            set net [[$next findITerm Q] getNet]
        }
        lappend chains [list $index $length $first]
    }
    set longest [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 1}]]
    set shortest [lindex [lsort -integer -index 1 $chains] 0]
    lassign $shortest chain_index chain_length chain_first
    set scan_flops {}
    foreach inst $new_registers {
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend scan_flops $inst
        }
    }
    if {$chain_length + [llength $scan_flops] > $longest} {
        error "the shortest chain ($chain_length) cannot take [llength $scan_flops] flops within $longest"
    }
    set box [[$block findBTerm "scan_in\[$chain_index\]"] getBBox]
    set point [list [$box xMin] [$box yMin]]
    set order {}
    set left $scan_flops
    while {[llength $left] > 0} {
        set best_index 0
        set best_distance -1
        set index 0
        foreach inst $left {
            set gap [distance [center $inst] $point]
            if {$best_distance < 0 || $gap < $best_distance} {
                set best_index $index
                set best_distance $gap
            }
            incr index
        }
        set inst [lindex $left $best_index]
        set left [lreplace $left $best_index $best_index]
        lappend order $inst
        set point [center $inst]
    }
    if {[llength $order] > 0} {
        set head [$chain_first findITerm SCD]
        set previous [$head getNet]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        $head disconnect
        $head connect $previous
    }
    puts "ECO scan: chain $chain_index from $chain_length to [expr {$chain_length + [llength $order]}] flops (longest $longest)"

    # Spare cells
    # With ECO_SPARES set to a plan, a group of spare cells goes beside each unit
    # of the plan, at the centre of the unit's registers, and the legaliser puts
    # it on the free sites nearest to that point. Every input is tied low by a tie
    # cell of its own group, at most eight pins a tie, and the outputs stay open.
    # Spares and their ties are kept from repair. The clock pins of spare flops
    # are tied too, so they join no tree and no chain.
    set spare_cells {}
    if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
        source $::env(ECO_SPARES)
        set tie_master [$db findMaster [lindex $tech(tie_low) 0]]
        set tie_pin [lindex $tech(tie_low) 1]
        foreach unit $spare_units {
            set registers {}
            foreach inst [$block getInsts] {
                if {[string match $unit.* [$inst getName]] && [regexp {sdf} [[$inst getMaster] getName]]} {
                    lappend registers $inst
                }
            }
            if {[llength $registers] == 0} {
                error "spare unit $unit has no registers"
            }
            set point [middle $registers]
            set unit_name [string range $unit 2 end]
            set inputs {}
            foreach {master_name count} $spare_group {
                set kind [string range $master_name [string length sg13g2_] end]
                for {set index 0} {$index < $count} {incr index} {
                    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${name_prefix}spare_${unit_name}_${kind}_$index"]
                    $inst setLocation {*}$point
                    $inst setPlacementStatus PLACED
                    lappend spare_cells $inst
                    foreach iterm [signal_iterms $inst] {
                        if {[$iterm isInputSignal]} {
                            lappend inputs $iterm
                        }
                    }
                }
            }
            for {set start 0} {$start < [llength $inputs]} {incr start $fanout_limit} {
                set index [expr {$start / $fanout_limit}]
                set tie [odb::dbInst_create $block $tie_master "${name_prefix}spare_${unit_name}_tie_$index"]
                set net [odb::dbNet_create $block "${name_prefix}spare_${unit_name}_low_$index"]
                [$tie findITerm $tie_pin] connect $net
                foreach iterm [lrange $inputs $start [expr {$start + $fanout_limit - 1}]] {
                    $iterm connect $net
                }
                $tie setLocation {*}$point
                $tie setPlacementStatus PLACED
                $net setDoNotTouch 1
                lappend spare_cells $tie
            }
            puts "ECO spares: [llength $inputs] inputs of $unit_name's group tied by [expr {([llength $inputs] + $fanout_limit - 1) / $fanout_limit}] cells"
        }
        foreach inst $spare_cells {
            $inst setDoNotTouch 1
            lappend new_cells $inst
        }
        puts "ECO spares: [llength $spare_cells] cells in [llength $spare_units] groups"
    }
}

# Rounds of repair and routing
# The patch is routed as placed first, so that every repair round times the
# layout on its extracted wires, with the ECO's margin. Only the nets that a
# round's repair changes are timed on the placement estimate until they are
# routed.
proc hold_old {on} {
    foreach name $::locked {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch $on
        }
    }
    if {!$on} {
        keep_clock_cells
    }
}

# With ECO_REPAIR=touched, the nets that the change has not touched, with
# the pins of the start database, are held too, so that repair buffers no
# net of the old logic alone. Hold repair would otherwise pad near misses
# anywhere in the block.
proc hold_untouched_nets {on} {
    if {$::env(ECO_REPAIR) ne "touched"} {
        return
    }
    set block [ord::get_db_block]
    if {$on} {
        set ::untouched_nets {}
        dict for {name terms} [connection_table] {
            if {[dict exists $::connections_before $name] && [dict get $::connections_before $name] eq $terms
                    && ![[$block findNet $name] isDoNotTouch]} {
                lappend ::untouched_nets $name
            }
        }
    }
    foreach name $::untouched_nets {
        [$block findNet $name] setDoNotTouch $on
    }
}

proc lock_old {status} {
    foreach name $::locked {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}

proc restore_fillers {} {
    set block [ord::get_db_block]
    set new_boxes {}
    foreach inst [$block getInsts] {
        if {![dict exists $::original_cells [$inst getName]]} {
            set box [$inst getBBox]
            lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set kept 0
    foreach filler $::fillers {
        lassign $filler name master_name location orient
        set master [[ord::get_db] findMaster $master_name]
        lassign $location x y
        set x2 [expr {$x + [$master getWidth]}]
        set y2 [expr {$y + [$master getHeight]}]
        set clear 1
        foreach box $new_boxes {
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
    filler_placement -prefix [string toupper $::name_prefix]FILLER_ $::tech(fillers)
    global_connect
    check_placement -verbose
    puts "ECO fillers: $kept of [llength $::fillers] kept in place"
}

# Every net whose pins changed, or whose cells moved, loses its wires, to be
# routed again. A net whose cells were only resized in place keeps them, and
# the router mends their ends at the new pins.
proc take_up_changed_wires {before} {
    set block [ord::get_db_block]
    set touched {}
    dict for {name terms} [connection_table] {
        if {![dict exists $before $name]} {
            lappend touched $name
            continue
        }
        set old_terms [dict get $before $name]
        if {[lmap term $terms {lreplace $term 1 1}] ne [lmap term $old_terms {lreplace $term 1 1}]} {
            lappend touched $name
        }
    }
    set rewired 0
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rewired
        }
    }
    list [llength $touched] $rewired
}

# A copy of an extraction without the nets that have no wires now, which
# keep their estimate when it is read. With ECO_CHECKPOINT=connected only
# those whose pins or places changed since the round's start are left out.
# The extraction escapes the dots in names, and the database does not.
proc write_unchanged_spef {source_name target_name before} {
    set skip [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] eq "NULL"} {
            dict set skip [$net getName] 1
        }
    }
    if {$::env(ECO_CHECKPOINT) eq "connected"} {
        dict for {name terms} [connection_table] {
            if {[dict exists $skip $name] && [dict exists $before $name]
                    && [lmap term $terms {lreplace $term 1 1}] eq [lmap term [dict get $before $name] {lreplace $term 1 1}]} {
                dict unset skip $name
            }
        }
    }
    set names [dict create]
    set source [open $source_name]
    set target [open $target_name w]
    set dropping 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names $index [string map {\\. .} $name]
        } elseif {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
            set dropping [expr {[dict exists $names $index] && [dict exists $skip [dict get $names $index]]}]
        }
        if {!$dropping} {
            puts $target $line
        }
        if {$dropping && [string match {\*END*} $line]} {
            set dropping 0
        }
    }
    close $source
    close $target
}

# A round's checkpoint, after its global route: the global route's estimate
# of every net, then the previous round's extraction of those that kept their
# wires, which replaces the estimate of those alone. A net whose cells were
# only resized in place keeps wires to pins of the same names, and the timer
# takes the new pin loads from the library.
#
# The incremental global route takes up the wires of such a net all the same
# (GRT-1278), and the router then lays it anew along much the same path. With
# ECO_CHECKPOINT=connected every net whose pins and cell places are those of
# the round's start keeps its extraction. In release 1.2 the estimate read an
# old 180 um net with a resized new inverter on it 29% light, and the weak old
# cell that drives it turned that into 0.30 ns.
proc write_checkpoint {name before} {
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
        write_unchanged_spef $::eco_dir/8_eco_$corner.spef $::eco_dir/${name}_$corner.spef $before
        foreach scene [scene_names] {
            if {[string match *$corner $scene]} {
                read_spef -corner $scene $::eco_dir/${name}_$corner.spef
            }
        }
    }
    set ::report_dir $::eco_report
    write_endpoints $name
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

proc route_changes {before round} {
    lassign [take_up_changed_wires $before] touched rewired
    puts "ECO round $round: nets with changed pins or moved cells $touched, wires taken up $rewired"
    global_route -end_incremental -congestion_report_file $::eco_report/eco_congestion.rpt
    if {$round > 1} {
        write_checkpoint 8_eco_grt$round $before
    }

    detailed_route \
        -bottom_routing_layer [lindex $::signal_layers 0] \
        -top_routing_layer [lindex $::signal_layers end] \
        -output_drc $::eco_report/eco_drc.rpt
    global_connect
    check_placement -verbose
}

proc worst_slack {delay scene} {
    get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack
}

proc capture_hold {} {
    if {"capture_fast" ni [scene_names]} {
        return 0
    }
    worst_slack min capture_fast
}

# With ECO_REPAIR=touched, setup repair runs again within the round, up to
# three times, while it misses the margin. Its first call can stop short of
# buffering, and the next round then rebuilds the paths after the round's
# checkpoint: release 1.2's second-round checkpoint read the sent entries
# 1.3 ns from sign-off when a third round buffered them.
proc repair_setup_again {round} {
    if {$::env(ECO_REPAIR) ne "touched"} {
        return
    }
    for {set call 1} {$call < 3 && [worst_slack max slow] < $::tech(margin,eco)} {incr call} {
        puts [format "ECO round %d: setup %.3f ns after repair, repaired again" $round [worst_slack max slow]]
        repair_timing -setup -setup_margin $::tech(margin,eco)
    }
}

# Metal-only mode
# The plan's spares leave their tie nets for the plan's nets, and only the
# nets whose pins changed are routed again. Every cell stays where it is,
# fillers and decaps too. No repair runs, because repair inserts cells.
proc apply_spare_plan {} {
    set block [ord::get_db_block]
    foreach move $::spare_drivers {
        lassign $move net_name pin new_name
        reconnect_pin $pin $net_name $new_name
    }
    foreach move $::spare_loads {
        lassign $move net_name new_name pins
        foreach pin $pins {
            reconnect_pin $pin $net_name $new_name
        }
    }
    foreach gate $::spare_gates {
        lassign $gate gate_name spare_name pins
        set inst [$block findInst $spare_name]
        if {$inst eq "NULL"} {
            error "spare $spare_name of gate $gate_name is not in the database"
        }
        # Spares and their tie nets are kept from repair, and stay so
        $inst setDoNotTouch 0
        dict for {pin_name net_name} $pins {
            set iterm [$inst findITerm $pin_name]
            set old_net [$iterm getNet]
            if {$old_net ne "NULL"} {
                set kept [$old_net isDoNotTouch]
                $old_net setDoNotTouch 0
                $iterm disconnect
                $old_net setDoNotTouch $kept
            }
            $iterm connect [find_or_create_net $net_name]
        }
        $inst setDoNotTouch 1
        puts "ECO metal: $gate_name on $spare_name"
    }
}

proc find_or_create_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $name]]
    }
    return $net
}

proc reconnect_pin {pin net_name new_name} {
    lassign [split $pin /] inst_name pin_name
    set inst [[ord::get_db_block] findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [db_name $net_name]} {
        error "$pin is not on $net_name"
    }
    $iterm disconnect
    $iterm connect [find_or_create_net $new_name]
}

if {$metal_only} {
    set_routing_layers -signal [join $signal_layers -]
    foreach {layer adjustment} $grt_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    apply_spare_plan
    close [open $eco_report/removed_cells.txt w]

    # The checkpoint takes the start's extraction for every net that kept
    # its pins, and the global route's estimate for the others
    foreach corner {slow fast} {
        file copy -force [file rootname $::env(ECO_START)]_$corner.spef $eco_dir/8_eco_$corner.spef
    }
    lassign [take_up_changed_wires $connections_before] touched rewired
    puts "ECO metal: nets with changed pins $touched, wires taken up $rewired"
    global_route -end_incremental -congestion_report_file $eco_report/eco_congestion.rpt
    write_checkpoint 8_eco_grt1 $connections_before
    detailed_route \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers end] \
        -output_drc $eco_report/eco_drc.rpt
    global_connect
    check_placement -verbose
    read_extracted_parasitics $eco_dir/8_eco
    puts [format "ECO metal: setup %.3f ns (slow), hold %.3f ns (fast), capture hold %.3f ns (fast), extracted" \
        [worst_slack max slow] [worst_slack min fast] [capture_hold]]
} else {
    # Round 1 routes the patch as placed, with fillers back in place. New cells
    # get a site of room on each side, so that repair can size them up in place
    # and their routed wires stay.
    set new_cell_list [lmap inst $new_cells {get_cells [$inst getName]}]
    set_placement_padding -instances $new_cell_list -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $new_cell_list -left 0 -right 0
    restore_fillers
    lock_old PLACED
    route_changes $connections_before 1
    read_extracted_parasitics $eco_dir/8_eco
    set round 1
    puts [format "ECO round 1: setup %.3f ns (slow), hold %.3f ns (fast), extracted" [worst_slack max slow] [worst_slack min fast]]

    # Repair rounds, at least one, on the extracted wires, each with a
    # checkpoint after its global route
    while {$round < 2 || (([worst_slack max slow] < $tech(margin,eco) || [worst_slack min fast] < 0 || [capture_hold] < 0) && $round < 4)} {
        incr round
        set before [connection_table]
        remove_fillers
        lock_old LOCKED
        global_route -start_incremental
        hold_old 1
        hold_untouched_nets 1
        repair_design
        repair_timing -setup -setup_margin $tech(margin,eco)
        repair_setup_again $round
        repair_timing -hold
        detailed_placement
        hold_untouched_nets 0
        hold_old 0
        restore_fillers
        lock_old PLACED
        route_changes $before $round
        read_extracted_parasitics $eco_dir/8_eco
        puts [format "ECO round %d: setup %.3f ns (slow), hold %.3f ns (fast), extracted" $round [worst_slack max slow] [worst_slack min fast]]
        if {"capture_fast" in [scene_names]} {
            puts [format "ECO round %d: capture hold %.3f ns (fast), extracted" $round [capture_hold]]
        }
    }

    # With ECO_DECAPS set to a decap master, fillers give way to decap cells of
    # the same sites where the decap's Metal1 keeps ECO_DECAP_CLEARANCE from the
    # routed Metal1 beside it (flow/decap_select.py). Decaps carry more Activ and
    # Metal1 than fillers, for the kit's density rules; no wire changes.
    proc place_decaps {} {
        set block [ord::get_db_block]
        set db [ord::get_db]
        set fillers_def $::eco_dir/8_eco_fillers.def
        set list_file $::eco_dir/8_eco_decaps.txt
        write_def $fillers_def
        set lefs {}
        foreach lef $::env(ECO_DECAP_LEF) {
            lappend lefs --lef $lef
        }
        puts [exec $::env(ECO_PYTHON) flow/decap_select.py --def $fillers_def {*}$lefs \
            --decap $::env(ECO_DECAPS) --spacer $::env(ECO_DECAP_SPACER) --slots {*}$::env(ECO_DECAP_SLOTS) \
            --clearance $::env(ECO_DECAP_CLEARANCE) --out $list_file]
        file delete $fillers_def
        set decap [$db findMaster $::env(ECO_DECAPS)]
        set spacer [$db findMaster $::env(ECO_DECAP_SPACER)]
        if {$decap eq "NULL" || $spacer eq "NULL"} {
            error "decaps: no master $::env(ECO_DECAPS) or $::env(ECO_DECAP_SPACER)"
        }
        set step [$decap getWidth]
        set prefix [string toupper $::name_prefix]
        set count 0
        set changed 0
        set source [open $list_file]
        while {[gets $source line] >= 0} {
            if {[string match "#*" $line]} continue
            set masters [lassign $line name]
            set filler [$block findInst $name]
            if {$filler eq "NULL"} {
                error "decaps: no filler $name"
            }
            lassign [$filler getLocation] x y
            set orient [$filler getOrient]
            if {[llength $masters] * $step != [[$filler getMaster] getWidth]} {
                error "decaps: $name is not [llength $masters] slots of [$decap getName]"
            }
            odb::dbInst_destroy $filler
            incr changed
            foreach master_name $masters {
                set master [expr {$master_name eq [$decap getName] ? $decap : $spacer}]
                set inst [odb::dbInst_create $block $master "${prefix}DECAP_$count"]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr count
                incr x $step
            }
        }
        close $source
        global_connect
        check_placement -verbose
        set decaps 0
        foreach inst [$block getInsts] {
            if {[$inst getMaster] eq $decap} {
                incr decaps
            }
        }
        puts "ECO decaps: $changed fillers cut into $count cells, $decaps of them [$decap getName]"
    }
    if {[info exists ::env(ECO_DECAPS)] && $::env(ECO_DECAPS) ne ""} {
        place_decaps
    }
}

set drc_file [open $eco_report/eco_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set antenna_violations [check_antennas -report_file $eco_report/eco_antennas.rpt]
puts "router violations: $router_violations"
puts "antenna violations: $antenna_violations"

# Checkpoint and the views that the final stage writes
write_db $eco_dir/8_eco.odb
write_def $eco_dir/8_eco.def
write_verilog $eco_dir/8_eco.v
write_verilog -include_pwr_gnd $eco_dir/8_eco_pg.v
check_supplies
check_macros
set bare_nets {}
foreach name [clock_nets_without_tree] {
    if {![string match *spare_*_low_* $name]} {
        lappend bare_nets $name
    }
}
if {[llength $bare_nets] > 0} {
    error "clock nets without a tree: $bare_nets"
}
# Constraints as sign-off reads them, with scan_en held in func mode, as the
# final stage writes them
set ::scan_enable_free 0
read_sdc -mode func $func_sdc
write_sdc -mode func $eco_dir/8_eco.sdc
set source [open $func_sdc]
set target [open $eco_dir/8_eco_views.sdc w]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $target $line
    }
}
close $source
close $target

set report_dir $eco_report
read_constraints
read_capture_constraints
read_extracted_parasitics $eco_dir/8_eco
report_stage 8_eco

if {$router_violations > 0 || $antenna_violations > 0} {
    error "$router_violations router violations and $antenna_violations antenna violations remain"
}
